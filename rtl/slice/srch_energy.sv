module srch_energy (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [srch_pkg::POINTS-1:0][13:0] in_i,
  input  logic [srch_pkg::POINTS-1:0][13:0] in_q,
  output logic result_valid,
  output logic [25:0] result_energy,
  output logic [5:0] result_walsh
);

  import srch_pkg::*;

  localparam int CYCLES = 64 / POINTS;
  localparam int CYCLE_BITS = $clog2(CYCLES);
  localparam int POINT_BITS = $clog2(POINTS);
  localparam int LEVELS = POINT_BITS;

  typedef logic [1:0][25:0] rows_t;

  function automatic rows_t compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    rows_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // a negative x is taken as its one's complement m, and x squared = m squared + 2m + 1
  function automatic rows_t square_rows(input logic [13:0] x);
    logic [12:0] magnitude;
    logic [13:0][25:0] partial;
    logic [9:0][25:0] level1;
    logic [6:0][25:0] level2;
    logic [4:0][25:0] level3;
    logic [3:0][25:0] level4;
    logic [2:0][25:0] level5;
    magnitude = x[12:0] ^ {13{x[13]}};
    for (int i = 0; i < 13; i++) begin
      partial[i] = magnitude[i] ? ((26'(magnitude >> (i + 1)) << (2 * i + 2)) | (26'd1 << (2 * i))) : 26'd0;
    end
    partial[13] = x[13] ? 26'({magnitude, 1'b1}) : 26'd0;

    // carry-save reduction, 14 rows to 2
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[8] = partial[12];
    level1[9] = partial[13];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  logic square_valid;
  logic energy_valid;
  logic [POINTS-1:0][25:0] energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      energy_valid <= square_valid;
    end
  end

  // squares in carry-save form in the first cycle, both summed in the second
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    rows_t square_i;
    rows_t square_q;
    rows_t first;
    rows_t second;

    always_ff @(posedge clk) begin
      square_i <= square_rows(in_i[point]);
      square_q <= square_rows(in_q[point]);
    end

    assign first = compress(square_i[0], square_i[1], square_q[0]);
    assign second = compress(first[0], first[1], square_q[1]);

    always_ff @(posedge clk) begin
      energy[point] <= second[0] + second[1];
    end
  end

  // best of the points of a cycle, one compare level a cycle, the lower index kept on ties
  logic [LEVELS-1:0] level_valid;
  logic [LEVELS-1:0][POINTS-1:0][25:0] level_energy;
  logic [LEVELS-1:0][POINTS-1:0][POINT_BITS-1:0] level_index;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic valid;
    logic [POINTS-1:0][25:0] energies;
    logic [POINTS-1:0][POINT_BITS-1:0] indices;

    if (level == 0) begin : g_first
      assign valid = energy_valid;
      assign energies = energy;
      for (genvar point = 0; point < POINTS; point++) begin : g_index
        assign indices[point] = POINT_BITS'(point);
      end
    end else begin : g_next
      assign valid = level_valid[level-1];
      assign energies = level_energy[level-1];
      assign indices = level_index[level-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_valid[level] <= 1'b0;
      end else begin
        level_valid[level] <= valid;
      end
    end

    for (genvar pair = 0; pair < (POINTS >> (level + 1)); pair++) begin : g_pair
      logic later;

      assign later = energies[2*pair+1] > energies[2*pair];

      always_ff @(posedge clk) begin
        level_energy[level][pair] <= later ? energies[2*pair+1] : energies[2*pair];
        level_index[level][pair] <= later ? indices[2*pair+1] : indices[2*pair];
      end
    end
  end

  // best of the hypothesis
  logic [CYCLE_BITS-1:0] cycle;
  logic candidate_valid;
  logic [25:0] candidate_energy;
  logic [POINT_BITS-1:0] candidate_index;

  assign candidate_valid = level_valid[LEVELS-1];
  assign candidate_energy = level_energy[LEVELS-1][0];
  assign candidate_index = level_index[LEVELS-1][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= candidate_valid && cycle == CYCLE_BITS'(CYCLES - 1);
      if (candidate_valid) begin
        cycle <= cycle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && (cycle == '0 || candidate_energy > result_energy)) begin
      result_energy <= candidate_energy;
      result_walsh <= {cycle, candidate_index};
    end
  end

endmodule

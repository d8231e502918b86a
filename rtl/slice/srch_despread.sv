module srch_despread (
  input  logic clk,
  input  logic rst_n,
  input  logic chip_valid,
  input  logic [31:0] chip_data,
  input  logic code_valid,
  input  logic code_first,
  input  logic code_last,
  input  logic [1:0] code_slot,
  input  logic code_i,
  input  logic code_q,
  output logic walsh_valid,
  output logic [srch_pkg::LANES-1:0][7:0] walsh_i,
  output logic [srch_pkg::LANES-1:0][7:0] walsh_q,
  output logic [1:0] word_slot,
  output logic [3:0] word_index,
  output logic symbol_end,
  output logic symbol_first,
  output logic symbol_last,
  output logic [1:0] slot
);

  import srch_pkg::*;

  // lane k takes chip n + k/2, so code chip n is despread when chip n + LAG arrives
  localparam int LAG = OFFSETS / 2 - 1;

  typedef struct packed {
    logic code_i;
    logic code_q;
    logic valid;
    logic first;
    logic last;
    logic [1:0] slot;
  } code_tag_t;

  logic valid_c;
  logic valid_d;
  logic [31:0] sample_c;
  logic [39:0] pairs_c;
  logic [39:0] sample_d;
  logic tag_valid;
  logic tag_first;
  logic tag_last;
  logic [1:0] tag_slot;
  logic [LAG-1:0][39:0] history;
  code_tag_t [LAG-1:0] code_line;
  logic [40*LAG+39:0] chips;
  code_tag_t current;

  logic accumulate;

  logic [7:0] position;
  logic in_first_symbol;
  logic [7:0] position_now;
  logic first_symbol_now;

  // chip and tag alignment with the code generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_slot <= '0;
    end else begin
      valid_c <= chip_valid;
      valid_d <= valid_c;
      tag_valid <= code_valid;
      tag_first <= code_first;
      tag_last <= code_last;
      tag_slot <= code_slot;
    end
  end

  // each sample field as x_i + x_q and x_i - x_q, since every despread value is one of them or its negative
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      logic signed [4:0] x_i;
      logic signed [4:0] x_q;
      x_i = 5'(signed'(sample_c[8 * field +: 4]));
      x_q = 5'(signed'(sample_c[8 * field + 4 +: 4]));
      pairs_c[10 * field +: 10] = {x_i + x_q, x_i - x_q};
    end
  end

  always_ff @(posedge clk) begin
    sample_c <= chip_data;
    sample_d <= pairs_c;
  end

  // sample and code delay lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_line <= '0;
    end else if (valid_d) begin
      code_line[0] <= {code_i, code_q, tag_valid, tag_first, tag_last, tag_slot};
      for (int k = 1; k < LAG; k++) begin
        code_line[k] <= code_line[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d) begin
      history[0] <= sample_d;
      for (int k = 1; k < LAG; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  assign current = code_line[LAG-1];

  // chips n to n + LAG of the code chip being despread
  always_comb begin
    chips[40 * LAG +: 40] = sample_d;
    for (int j = 0; j < LAG; j++) begin
      chips[40 * j +: 40] = history[LAG-1-j];
    end
  end

  // chip position in the symbol
  assign accumulate = valid_d && current.valid;
  assign position_now = current.first ? 8'd0 : position;
  assign first_symbol_now = current.first || in_first_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      in_first_symbol <= 1'b0;
      walsh_valid <= 1'b0;
      word_slot <= '0;
      word_index <= '0;
      symbol_end <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
      slot <= '0;
    end else begin
      walsh_valid <= accumulate && position_now[1:0] == 2'd3;
      if (accumulate) begin
        position <= position_now + 8'd1;
        in_first_symbol <= first_symbol_now && !(&position_now);
        word_slot <= position_now[3:2];
        word_index <= position_now[7:4];
        symbol_end <= &position_now;
        symbol_first <= first_symbol_now;
        symbol_last <= current.last;
        slot <= current.slot;
      end
    end
  end

  // four-chip sums of y_i = x_i a_i + x_q a_q and y_q = x_q a_i - x_i a_q
  // y_i is x_i + x_q where a_i equals a_q and x_i - x_q elsewhere, negated for a_i set, and y_q is the other one, negated for a_q clear.
  // The sums take the reset although the first chip of each group of four ignores the old sum: synthesis merges that
  // select into the adder, so an unknown old sum after a wake leaks into the netlist's new one in a four-state
  // simulation, and from there into the Walsh banks and the peak link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walsh_i <= '0;
      walsh_q <= '0;
    end else if (accumulate) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [9:0] pair;
        logic same;
        logic [4:0] value_i;
        logic [4:0] value_q;
        logic [7:0] base_i;
        logic [7:0] base_q;
        pair = chips[40 * ((lane % OFFSETS) / 2) + 10 * (2 * (lane / OFFSETS) + lane % 2) +: 10];
        same = current.code_i == current.code_q;
        value_i = (same ? pair[9:5] : pair[4:0]) ^ {5{current.code_i}};
        value_q = (same ? pair[4:0] : pair[9:5]) ^ {5{!current.code_q}};
        base_i = position_now[1:0] == 2'd0 ? 8'd0 : walsh_i[lane];
        base_q = position_now[1:0] == 2'd0 ? 8'd0 : walsh_q[lane];
        walsh_i[lane] <= base_i + 8'(signed'(value_i)) + 8'(current.code_i);
        walsh_q[lane] <= base_q + 8'(signed'(value_q)) + 8'(!current.code_q);
      end
    end
  end

endmodule

module srch_fht (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [srch_pkg::POINTS-1:0][7:0] in_i,
  input  logic [srch_pkg::POINTS-1:0][7:0] in_q,
  output logic out_valid,
  output logic [srch_pkg::POINTS-1:0][13:0] out_i,
  output logic [srch_pkg::POINTS-1:0][13:0] out_q
);

  import srch_pkg::*;

  // stage s pairs points n and n + (32 >> s), each stage one bit wider
  logic [6:0] valid;
  logic [6:0][POINTS*14-1:0] data_i;
  logic [6:0][POINTS*14-1:0] data_q;

  assign valid[0] = in_valid;

  for (genvar point = 0; point < POINTS; point++) begin : g_in
    assign data_i[0][14*point +: 14] = 14'(signed'(in_i[point]));
    assign data_q[0][14*point +: 14] = 14'(signed'(in_q[point]));
    assign out_i[point] = data_i[6][14*point +: 14];
    assign out_q[point] = data_q[6][14*point +: 14];
  end

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    localparam int DISTANCE = 32 >> stage;
    localparam int WIDTH = 8 + stage;

    logic [POINTS-1:0][WIDTH-1:0] stage_in_i;
    logic [POINTS-1:0][WIDTH-1:0] stage_in_q;
    logic [POINTS-1:0][WIDTH:0] stage_out_i;
    logic [POINTS-1:0][WIDTH:0] stage_out_q;

    for (genvar point = 0; point < POINTS; point++) begin : g_point
      assign stage_in_i[point] = data_i[stage][14*point +: WIDTH];
      assign stage_in_q[point] = data_q[stage][14*point +: WIDTH];
      assign data_i[stage+1][14*point +: 14] = 14'(signed'(stage_out_i[point]));
      assign data_q[stage+1][14*point +: 14] = 14'(signed'(stage_out_q[point]));
    end

    // pairs further apart than one read are a stream of cycles apart, nearer pairs share a cycle
    if (DISTANCE >= POINTS) begin : g_delay
      srch_fht_delay #(
        .WIDTH(WIDTH),
        .DELAY(DISTANCE / POINTS)
      ) u_butterfly (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[stage]),
        .in_i(stage_in_i),
        .in_q(stage_in_q),
        .out_valid(valid[stage+1]),
        .out_i(stage_out_i),
        .out_q(stage_out_q)
      );
    end else begin : g_local
      srch_fht_local #(
        .WIDTH(WIDTH),
        .DISTANCE(DISTANCE)
      ) u_butterfly (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[stage]),
        .in_i(stage_in_i),
        .in_q(stage_in_q),
        .out_valid(valid[stage+1]),
        .out_i(stage_out_i),
        .out_q(stage_out_q)
      );
    end
  end

  assign out_valid = valid[6];

endmodule

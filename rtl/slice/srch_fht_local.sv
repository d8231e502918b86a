module srch_fht_local #(
  parameter int WIDTH = 13,
  parameter int DISTANCE = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [srch_pkg::POINTS-1:0][WIDTH-1:0] in_i,
  input  logic [srch_pkg::POINTS-1:0][WIDTH-1:0] in_q,
  output logic out_valid,
  output logic [srch_pkg::POINTS-1:0][WIDTH:0] out_i,
  output logic [srch_pkg::POINTS-1:0][WIDTH:0] out_q
);

  import srch_pkg::*;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // point n meets n + DISTANCE in the same cycle, the sum staying at n
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    localparam int UPPER = point & ~DISTANCE;
    localparam int LOWER = point | DISTANCE;

    logic [WIDTH:0] upper_i;
    logic [WIDTH:0] upper_q;
    logic [WIDTH:0] lower_i;
    logic [WIDTH:0] lower_q;

    assign upper_i = (WIDTH+1)'(signed'(in_i[UPPER]));
    assign upper_q = (WIDTH+1)'(signed'(in_q[UPPER]));
    assign lower_i = (WIDTH+1)'(signed'(in_i[LOWER]));
    assign lower_q = (WIDTH+1)'(signed'(in_q[LOWER]));

    always_ff @(posedge clk) begin
      if (point == UPPER) begin
        out_i[point] <= upper_i + lower_i;
        out_q[point] <= upper_q + lower_q;
      end else begin
        out_i[point] <= upper_i - lower_i;
        out_q[point] <= upper_q - lower_q;
      end
    end
  end

endmodule

module srch_fht_delay #(
  parameter int WIDTH = 8,
  parameter int DELAY = 8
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

  localparam int CYCLES = 64 / POINTS;

  // the first DELAY reads of each pair block wait in the line, the next DELAY meet them
  logic [$clog2(CYCLES)-1:0] position;
  logic second;
  logic [DELAY-1:0] valid_line;

  assign second = in_valid && position[$clog2(DELAY)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      valid_line <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      valid_line <= DELAY'({in_valid, valid_line} >> 1);
      out_valid <= valid_line[0];
    end
  end

  // the line shifts every cycle, so a pair block's differences leave it DELAY cycles after they enter
  for (genvar point = 0; point < POINTS; point++) begin : g_point
    logic [DELAY-1:0][WIDTH:0] line_i;
    logic [DELAY-1:0][WIDTH:0] line_q;
    logic [WIDTH:0] value_i;
    logic [WIDTH:0] value_q;

    assign value_i = (WIDTH+1)'(signed'(in_i[point]));
    assign value_q = (WIDTH+1)'(signed'(in_q[point]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_i <= '0;
        line_q <= '0;
      end else begin
        for (int step = 0; step < DELAY - 1; step++) begin
          line_i[step] <= line_i[step+1];
          line_q[step] <= line_q[step+1];
        end
        if (second) begin
          line_i[DELAY-1] <= line_i[0] - value_i;
          line_q[DELAY-1] <= line_q[0] - value_q;
        end else begin
          line_i[DELAY-1] <= value_i;
          line_q[DELAY-1] <= value_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (second) begin
        out_i[point] <= line_i[0] + value_i;
        out_q[point] <= line_q[0] + value_q;
      end else begin
        out_i[point] <= line_i[0];
        out_q[point] <= line_q[0];
      end
    end
  end

endmodule

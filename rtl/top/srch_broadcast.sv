module srch_broadcast (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] pass_valid,
  input  logic [1:0] pass_first,
  input  logic [31:0] pass_data [2],

  output logic stream_valid,
  output logic stream_first,
  output logic [31:0] stream_data
);

  // first stage, shared, while the second stage sits beside each slice; one pass reads at a
  // time, so at most one buffer carries pass data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      stream_valid <= |pass_valid;
      stream_first <= |pass_first;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= pass_valid[1] ? pass_data[1] : pass_data[0];
  end

endmodule

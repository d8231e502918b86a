module srch_iso (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_mode,
  output logic open
);

  logic iso_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_en <= 1'b1;
    end else begin
      iso_en <= request;
    end
  end

  // iso_en shifts in scan, so test_mode holds the clamps open
  assign open = !iso_en || test_mode;

endmodule

module fakeram7_128x64 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [6:0] addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // overwrite on write, old data on read-during-write, unknown when disabled
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule

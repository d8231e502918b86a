module srch_ram_1p #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  output logic rvalid
);

  logic [WIDTH-1:0] macro_rdata;
  logic read_issued;

  // macro by size; read data is registered in the cycle after the read
  if (DEPTH == 2048 && WIDTH == 39) begin : g_ring
    fakeram7_2048x39 u_macro (
      .clk(clk),
      .ce_in(req),
      .we_in(write),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(macro_rdata)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_table
    fakeram7_128x64 u_macro (
      .clk(clk),
      .ce_in(req),
      .we_in(write),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(macro_rdata)
    );
  end else begin : g_bank
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(req),
      .we_in(write),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(macro_rdata)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_issued <= req && !write;
      rvalid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule

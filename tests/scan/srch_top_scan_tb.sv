module srch_top_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  // both clock ports take the tester's 100 MHz shift clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  logic [10:0] scan_in;
  logic [10:0] scan_out;

  srch_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_sync(1'b0),
    .smp_data(64'h0),
    .rpt_valid(),
    .rpt_ready(1'b0),
    .rpt_data(),
    .hclk(clk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .pm_sleep_req(1'b0),
    .pm_vdds_ok(1'b1),
    .pm_sleep_ack(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  srch_scan_check #(
    .CHAINS(11)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

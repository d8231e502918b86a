module srch_slice_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  // shift clock of the tester, 100 MHz
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  logic [1:0] scan_in;
  logic [1:0] scan_out;

  srch_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .bc_valid(1'b0),
    .bc_first(1'b0),
    .bc_data(32'h0),
    .bc_state(89'h0),
    .job_valid(1'b0),
    .job_data(111'h0),
    .job_ready(),
    .pk_valid(),
    .pk_data(),
    .pk_ready(1'b0),
    .st_busy(),
    .st_hyp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  srch_scan_check #(
    .CHAINS(2)
  ) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

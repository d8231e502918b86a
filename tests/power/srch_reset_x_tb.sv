module srch_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 3000;
  localparam int WAKE_CYCLES = 200;
  localparam logic [31:0] ID = 32'h5352_4348;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic smp_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic pm_sleep_ack;
  logic irq;
  logic [10:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #0.444;
      clk = 1'b1;
      #0.445;
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  srch_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_sync(1'b0),
    .smp_data(64'h0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b1),
    .rpt_data(rpt_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pm_sleep_req(1'b0),
    .pm_vdds_ok(1'b1),
    .pm_sleep_ack(pm_sleep_ack),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(11'h0),
    .scan_out(scan_out)
  );

  // the slice links at the slices' own ports, before the clamps
  wire [7:0] raw_valid_ready = {dut.u_slice3.job_ready, dut.u_slice3.pk_valid, dut.u_slice2.job_ready,
                                dut.u_slice2.pk_valid, dut.u_slice1.job_ready, dut.u_slice1.pk_valid,
                                dut.u_slice0.job_ready, dut.u_slice0.pk_valid};
  wire [7:0] raw_status = {dut.u_slice3.st_busy, dut.u_slice3.st_hyp, dut.u_slice2.st_busy, dut.u_slice2.st_hyp,
                           dut.u_slice1.st_busy, dut.u_slice1.st_hyp, dut.u_slice0.st_busy, dut.u_slice0.st_hyp};
  wire [23:0] to_slices = {dut.u_slice3.clk, dut.u_slice3.rst_n, dut.u_slice3.job_valid, dut.u_slice3.pk_ready,
                           dut.u_slice3.bc_valid, dut.u_slice3.bc_first, dut.u_slice2.clk, dut.u_slice2.rst_n,
                           dut.u_slice2.job_valid, dut.u_slice2.pk_ready, dut.u_slice2.bc_valid, dut.u_slice2.bc_first,
                           dut.u_slice1.clk, dut.u_slice1.rst_n, dut.u_slice1.job_valid, dut.u_slice1.pk_ready,
                           dut.u_slice1.bc_valid, dut.u_slice1.bc_first, dut.u_slice0.clk, dut.u_slice0.rst_n,
                           dut.u_slice0.job_valid, dut.u_slice0.pk_ready, dut.u_slice0.bc_valid, dut.u_slice0.bc_first};

  int cycles;
  int failures;
  logic core_checked;
  logic bus_checked;
  logic slices_checked;
  logic woken;

  // a reduction keeps any unknown bit, where Icarus's $isunknown misjudges a concatenation
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string what, input logic [127:0] value);
    if (failures < 20) begin
      $display("srch_reset_x_tb: unknown %s (%h) at cycle %0d", what, value, cycles);
    end
    failures++;
  endtask

  // checks between edges, so that zero-delay updates have settled
  always @(negedge clk) begin
    cycles++;
    if (core_checked) begin
      if (unknown({smp_ready, rpt_valid, pm_sleep_ack, scan_out})) begin
        report("clk domain control output", {smp_ready, rpt_valid, pm_sleep_ack, scan_out});
      end
      if (unknown(rpt_data)) begin
        report("rpt_data", rpt_data);
      end
      if (unknown(to_slices)) begin
        report("signal to a slice", to_slices);
      end
    end
    if (slices_checked && unknown({raw_valid_ready, raw_status})) begin
      report("slice valid, ready or status", {raw_valid_ready, raw_status});
    end
  end

  always @(negedge hclk) begin
    if (bus_checked && unknown({hreadyout, hresp, hrdata, irq})) begin
      report("hclk domain output", {hreadyout, hresp, hrdata, irq});
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    data = hrdata;
  endtask

  initial begin
    logic [31:0] data;
    cycles = 0;
    failures = 0;
    core_checked = 1'b0;
    bus_checked = 1'b0;
    slices_checked = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;

    // both resets from the start; each domain is judged once its reset has had two edges to act
    repeat (2) @(posedge hclk);
    bus_checked = 1'b1;
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    wait (cycles >= 3);
    core_checked = 1'b1;
    wait (cycles >= RESET_CYCLES);
    rst_n = 1'b1;

    // the slices come out of reset off, and wake with their reset held while their clocks run
    wait (cycles >= RESET_CYCLES + WAKE_CYCLES || pm_sleep_ack === 1'b0);
    if (pm_sleep_ack !== 1'b0) begin
      $fatal(1, "XCHECK FAIL pm_sleep_ack is %b %0d cycles after reset", pm_sleep_ack, WAKE_CYCLES);
    end
    @(negedge clk);
    slices_checked = 1'b1;

    ahb_read(12'h000, data);
    if (data !== ID) begin
      $fatal(1, "XCHECK FAIL ID reads %h", data);
    end
    ahb_read(12'h008, data);
    $display("srch_reset_x_tb: STATUS %h after wake", data);

    wait (cycles >= RUN_CYCLES);
    if (failures > 0) begin
      $fatal(1, "XCHECK FAIL %0d unknown values", failures);
    end
    $display("XCHECK PASS %0d cycles, outputs and slice links known after reset", cycles);
    $finish;
  end

endmodule

module srch_power_x #(
  parameter int REGISTERS = 1
) (
  input logic [REGISTERS-1:0] top_state
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETTLE = 0.2;
  localparam int REPORTED = 40;

  wire [3:0] slice_clock = {srch_tb.dut.u_slice3.clk, srch_tb.dut.u_slice2.clk, srch_tb.dut.u_slice1.clk,
                            srch_tb.dut.u_slice0.clk};
  wire [3:0] slice_reset_n = {srch_tb.dut.u_slice3.rst_n, srch_tb.dut.u_slice2.rst_n, srch_tb.dut.u_slice1.rst_n,
                              srch_tb.dut.u_slice0.rst_n};
  wire [112:0] outputs = {srch_tb.smp_ready, srch_tb.rpt_valid, srch_tb.rpt_data, srch_tb.hreadyout, srch_tb.hrdata,
                          srch_tb.hresp, srch_tb.pm_sleep_ack, srch_tb.irq, srch_tb.scan_out};

  bit [REGISTERS-1:0] known;
  bit [REGISTERS-1:0] reported;
  logic [3:0] was_off;
  logic watching;
  int released;
  int off_periods;
  int off_cycles;
  int injections;
  int failures;

  function automatic logic unknown(input logic [REGISTERS-1:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    known = '0;
    reported = '0;
    was_off = '0;
    watching = 1'b0;
    released = 0;
    off_periods = 0;
    off_cycles = 0;
    injections = 0;
    failures = 0;
  end

  // judged in the high phase of clk, where a running slice clock is high and a stopped one low
  always @(posedge srch_tb.clk) begin
    #(SETTLE);

    // registers are watched from the first release of the core reset; each one, once known, must stay known
    released = srch_tb.rst_n ? released + 1 : 0;
    watching = watching || released > 3;
    if (watching) begin
      if (unknown(top_state & known & ~reported)) begin
        for (int index = 0; index < REGISTERS; index++) begin
          if (known[index] && !reported[index] && top_state[index] !== 1'b0 && top_state[index] !== 1'b1) begin
            if (failures < REPORTED) begin
              $display("srch_power_x: %s unknown at %0.3f ns", srch_power_state.register_name(index), $realtime);
            end
            reported[index] = 1'b1;
            failures++;
          end
        end
      end
      known |= ~(top_state ^ top_state);
      if ((^outputs) === 1'bx) begin
        if (failures < REPORTED) begin
          $display("srch_power_x: unknown output %h at %0.3f ns", outputs, $realtime);
        end
        failures++;
      end
    end

    // a slice is off while its clock is stopped and its reset held, with pm_sleep_ack high; its rail may be down,
    // so every flop, clock gate latch and memory word inside it is unknown
    for (int slice = 0; slice < 4; slice++) begin
      if (srch_tb.pm_sleep_ack === 1'b1 && slice_clock[slice] === 1'b0 && slice_reset_n[slice] === 1'b0) begin
        srch_power_state.inject(slice);
        injections++;
        off_periods += was_off[slice] ? 0 : 1;
        off_cycles += slice == 0 ? 1 : 0;
        was_off[slice] = 1'b1;
      end else begin
        was_off[slice] = 1'b0;
      end
    end
  end

  final begin
    if (failures > 0 || off_periods == 0) begin
      $display("POWER FAIL %0d unknown values in the top, %0d slice off periods", failures, off_periods);
    end else begin
      $display("POWER PASS %0d slice off periods over %0d cycles, %0d injections, %0d top registers known and kept",
               off_periods, off_cycles, injections, $countones(known));
    end
  end

endmodule

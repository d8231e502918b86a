module srch_power_x #(
  parameter int REGISTERS = 1,
  parameter int CLAMP_BITS = 1,
  parameter int TOP_RESETS = 1,
  parameter int SLICE_RESETS = 1
) (
  input logic [REGISTERS-1:0] top_state,
  input logic [TOP_RESETS-1:0] top_reset_state,
  input logic [4*SLICE_RESETS-1:0] slice_reset_state,
  input logic [4*CLAMP_BITS-1:0] clamp_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETTLE = 0.2;
  localparam int REPORTED = 40;
  localparam realtime HCLK_SETTLE = 0.1;
  localparam int IRQ_BITS = 6;
  localparam int IRQ_STABLE_CYCLES = 4;
  localparam int RESET_CYCLES = 3;

  wire [3:0] slice_clock = {srch_tb.dut.u_slice3.clk, srch_tb.dut.u_slice2.clk, srch_tb.dut.u_slice1.clk,
                            srch_tb.dut.u_slice0.clk};
  wire [3:0] slice_reset_n = {srch_tb.dut.u_slice3.rst_n, srch_tb.dut.u_slice2.rst_n, srch_tb.dut.u_slice1.rst_n,
                              srch_tb.dut.u_slice0.rst_n};
  wire [112:0] outputs = {srch_tb.smp_ready, srch_tb.rpt_valid, srch_tb.rpt_data, srch_tb.hreadyout, srch_tb.hrdata,
                          srch_tb.hresp, srch_tb.pm_sleep_ack, srch_tb.irq, srch_tb.scan_out};

  bit [REGISTERS-1:0] known;
  bit [REGISTERS-1:0] reported;
  logic [3:0] was_off;
  logic [3:0] clamp_shown;
  logic watching;
  int released;
  int off_periods [4];
  int fewest_periods;
  int off_cycles;
  int injections;
  int clamp_checks;
  int shown;
  int register_failures;
  int output_failures;
  int clamp_failures;
  int reset_failures;
  int reset_checks;
  logic [3:0] slice_was_reset;
  int fault_bit;
  logic fault;
  string cause;

  // IRQ_STATUS and IRQ_ENABLE flops by bit, found by name in the netlist
  int status_index [IRQ_BITS];
  int enable_index [IRQ_BITS];
  logic irq_found;
  logic slices_on_bit;
  logic slices_on_last;
  logic ack_last;
  int wakes;
  int irq_failures;
  int irq_checks;
  int irq_high_checks;
  int reset_quiet;
  logic clear_data;
  logic ready_before;
  logic clear_open;
  int clear_left;
  logic irq_level;
  logic irq_level_last;
  int irq_stable;
  int ahb_running;

  function automatic logic unknown(input logic [REGISTERS-1:0] value);
    return (^value) === 1'bx;
  endfunction

  // a flop with a synchronous reset must hold a known value once the reset has acted; a flop that the reset leaves
  // unknown (a reset folded into the next-state logic, say) is named
  task automatic check_reset(input int slice);
    reset_checks++;
    if (slice < 0) begin
      if ((^top_reset_state) === 1'bx) begin
        for (int index = 0; index < TOP_RESETS; index++) begin
          if (top_reset_state[index] !== 1'b0 && top_reset_state[index] !== 1'b1) begin
            if (shown < REPORTED) begin
              $display("srch_power_x: %s unknown after the core reset at %0.3f ns",
                       srch_power_state.top_reset_name(index), $realtime);
              shown++;
            end
            reset_failures++;
          end
        end
      end
    end else if ((^slice_reset_state[slice * SLICE_RESETS +: SLICE_RESETS]) === 1'bx) begin
      for (int index = 0; index < SLICE_RESETS; index++) begin
        if (slice_reset_state[slice * SLICE_RESETS + index] !== 1'b0 &&
            slice_reset_state[slice * SLICE_RESETS + index] !== 1'b1) begin
          if (shown < REPORTED) begin
            $display("srch_power_x: slice %0d %s unknown after its reset at %0.3f ns", slice,
                     srch_power_state.slice_reset_name(index), $realtime);
            shown++;
          end
          reset_failures++;
        end
      end
    end
  endtask

  // the final netlist is flat (u_regs/irq_status[5]_reg) and the synthesized one keeps u_regs
  function automatic int register_index(input string field, input int bit_index);
    string flat;
    string nested;
    flat = $sformatf("u_regs/%s[%0d]_reg", field, bit_index);
    nested = $sformatf("u_regs.%s[%0d]_reg", field, bit_index);
    for (int index = 0; index < REGISTERS; index++) begin
      if (srch_power_state.register_name(index) == flat || srch_power_state.register_name(index) == nested) begin
        return index;
      end
    end
    return -1;
  endfunction

  // top_state holds each flop's QN
  function automatic logic irq_bit(input int index);
    return top_state[index] === 1'b0 ? 1'b1 : top_state[index] === 1'b1 ? 1'b0 : 1'bx;
  endfunction

  function automatic string irq_name(input int bit_index);
    return srch_power_state.register_name(status_index[bit_index]);
  endfunction

  task automatic irq_fail(input string text);
    if (shown < REPORTED) begin
      $display("srch_power_x: %s at %0.3f ns", text, $realtime);
      shown++;
    end
    irq_failures++;
  endtask

  initial begin
    irq_found = 1'b1;
    for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
      status_index[bit_index] = register_index("irq_status", bit_index);
      enable_index[bit_index] = register_index("irq_enable", bit_index);
      irq_found = irq_found && status_index[bit_index] >= 0 && enable_index[bit_index] >= 0;
    end
    if (!irq_found) begin
      $display("srch_power_x: the netlist has no flops irq_status[5:0] and irq_enable[5:0] in u_regs");
    end
    slices_on_last = 1'b0;
    ack_last = 1'b1;
    wakes = 0;
    irq_failures = 0;
    irq_checks = 0;
    irq_high_checks = 0;
    reset_quiet = 0;
    clear_data = 1'b0;
    ready_before = 1'b0;
    clear_open = 1'b0;
    clear_left = 0;
    irq_level_last = 1'b0;
    irq_stable = 0;
    ahb_running = 0;
  end

  // IRQ_STATUS bit 5 is set at the edge at which pm_sleep_ack falls and at no other, and only a write of one to it or a
  // core reset clears it, so it stays set through a sleep
  always @(posedge srch_tb.clk) begin
    #(SETTLE);
    reset_quiet = srch_tb.rst_n === 1'b1 ? reset_quiet + 1 : 0;
    if (irq_found && watching) begin
      slices_on_bit = irq_bit(status_index[5]);
      if (ack_last === 1'b1 && srch_tb.pm_sleep_ack === 1'b0) begin
        wakes++;
        if (slices_on_bit !== 1'b1) begin
          irq_fail($sformatf("%s is %b at the edge at which pm_sleep_ack fell", irq_name(5), slices_on_bit));
        end
      end else if (slices_on_last === 1'b0 && slices_on_bit === 1'b1) begin
        irq_fail($sformatf("%s was set with pm_sleep_ack %b", irq_name(5), srch_tb.pm_sleep_ack));
      end
      if (slices_on_last === 1'b1 && slices_on_bit !== 1'b1 && reset_quiet > RESET_CYCLES && !clear_open) begin
        irq_fail($sformatf("%s fell to %b with pm_sleep_ack %b and no write of one to it", irq_name(5), slices_on_bit,
                           srch_tb.pm_sleep_ack));
      end
      slices_on_last = slices_on_bit;
    end
    ack_last = srch_tb.pm_sleep_ack;
  end

  // writes of one to IRQ_STATUS bit 5, from the address phase until two hclk cycles after the transfer ends; and irq,
  // which must follow the OR of the enabled bits once that has stood for a few hclk cycles. Inputs are taken as the
  // slave took them at this edge, and hreadyout as it stood before it
  always @(posedge srch_tb.hclk) begin
    #(HCLK_SETTLE);
    if (clear_left > 0) begin
      clear_left--;
      clear_open = clear_left > 0;
    end
    if (clear_data) begin
      clear_data = 1'b0;
      if (srch_tb.hwdata[5] === 1'b1) begin
        clear_open = 1'b1;
        clear_left = -1;
      end
    end else if (clear_left < 0 && srch_tb.hreadyout === 1'b1) begin
      clear_left = 2;
    end
    if (srch_tb.hresetn === 1'b1 && srch_tb.hsel === 1'b1 && ready_before === 1'b1 && srch_tb.htrans[1] === 1'b1 &&
        srch_tb.hwrite === 1'b1 && srch_tb.haddr[11:2] === 10'h003) begin
      clear_data = 1'b1;
    end
    ready_before = srch_tb.hreadyout;

    ahb_running = srch_tb.hresetn === 1'b1 ? ahb_running + 1 : 0;
    if (irq_found && watching) begin
      irq_level = 1'b0;
      for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
        irq_level = irq_level | irq_bit(status_index[bit_index]) & irq_bit(enable_index[bit_index]);
      end
      irq_stable = irq_level === irq_level_last ? irq_stable + 1 : 0;
      irq_level_last = irq_level;
      if (irq_stable >= IRQ_STABLE_CYCLES && ahb_running >= IRQ_STABLE_CYCLES && irq_level !== 1'bx) begin
        irq_checks++;
        irq_high_checks += irq_level ? 1 : 0;
        if (srch_tb.irq !== irq_level) begin
          irq_fail($sformatf("irq %b while the enabled IRQ_STATUS bits have ORed to %b for %0d hclk cycles", srch_tb.irq,
                             irq_level, irq_stable));
        end
      end
    end
  end

  initial begin
    known = '0;
    reported = '0;
    was_off = '0;
    clamp_shown = '0;
    watching = 1'b0;
    released = 0;
    for (int slice = 0; slice < 4; slice++) begin
      off_periods[slice] = 0;
    end
    off_cycles = 0;
    injections = 0;
    clamp_checks = 0;
    shown = 0;
    register_failures = 0;
    output_failures = 0;
    clamp_failures = 0;
    reset_failures = 0;
    reset_checks = 0;
    slice_was_reset = '0;

    // +clamp_fault=BIT holds that clamp bit of slice 0 open, a bad input on which the run must fail
    fault = $value$plusargs("clamp_fault=%d", fault_bit);
    if (fault) begin
      $display("srch_power_x: clamp bit %0d of slice 0 held open", fault_bit);
      srch_power_state.hold_open(fault_bit);
    end
  end

  // judged in the high phase of clk, where a running slice clock is high and a stopped one low
  always @(posedge srch_tb.clk) begin
    #(SETTLE);

    // registers are watched from the first release of the core reset; each one, once known, must stay known
    released = srch_tb.rst_n ? released + 1 : 0;
    watching = watching || released > 3;

    // the reset registers on the first edge after a reset, the core's at the port and each slice's at its own
    if (released == 1) begin
      check_reset(-1);
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_reset_n[slice] === 1'b1 && slice_was_reset[slice]) begin
        check_reset(slice);
      end
      slice_was_reset[slice] = slice_reset_n[slice] === 1'b0;
    end
    if (watching) begin
      if (unknown(top_state & known & ~reported)) begin
        for (int index = 0; index < REGISTERS; index++) begin
          if (known[index] && !reported[index] && top_state[index] !== 1'b0 && top_state[index] !== 1'b1) begin
            if (shown < REPORTED) begin
              $display("srch_power_x: %s unknown at %0.3f ns", srch_power_state.register_name(index), $realtime);
              shown++;
            end
            reported[index] = 1'b1;
            register_failures++;
          end
        end
      end
      known |= ~(top_state ^ top_state);
      if ((^outputs) === 1'bx) begin
        if (shown < REPORTED) begin
          $display("srch_power_x: unknown output %h at %0.3f ns", outputs, $realtime);
          shown++;
        end
        output_failures++;
      end
    end

    // a slice made unknown on the last edge must show only zeros past its clamps; shown once an off period
    for (int slice = 0; slice < 4; slice++) begin
      if (was_off[slice]) begin
        clamp_checks++;
        if (clamp_out[slice * CLAMP_BITS +: CLAMP_BITS] !== '0) begin
          if (shown < REPORTED && !clamp_shown[slice]) begin
            $display("srch_power_x: clamps of slice %0d pass %b while it is off at %0.3f ns", slice,
                     clamp_out[slice * CLAMP_BITS +: CLAMP_BITS], $realtime);
            shown++;
          end
          clamp_shown[slice] = 1'b1;
          clamp_failures++;
        end
      end
    end

    // a slice is off while its clock is stopped and its reset held, with pm_sleep_ack high; its rail may be down,
    // so every flop, clock gate latch and memory word inside it is unknown
    for (int slice = 0; slice < 4; slice++) begin
      if (srch_tb.pm_sleep_ack === 1'b1 && slice_clock[slice] === 1'b0 && slice_reset_n[slice] === 1'b0) begin
        srch_power_state.inject(slice);
        injections++;
        off_periods[slice] += was_off[slice] ? 0 : 1;
        off_cycles += slice == 0 ? 1 : 0;
        was_off[slice] = 1'b1;
      end else begin
        was_off[slice] = 1'b0;
        clamp_shown[slice] = 1'b0;
      end
    end
  end

  final begin
    fewest_periods = off_periods[0];
    for (int slice = 1; slice < 4; slice++) begin
      fewest_periods = off_periods[slice] < fewest_periods ? off_periods[slice] : fewest_periods;
    end
    cause = "";
    if (fault) begin
      cause = {cause, $sformatf(", clamp bit %0d of slice 0 held open", fault_bit)};
    end
    if (srch_tb.failed) begin
      cause = {cause, ", bench failed"};
    end
    if (!irq_found) begin
      cause = {cause, ", no IRQ_STATUS and IRQ_ENABLE flops found"};
    end else if (wakes == 0 || irq_checks == 0) begin
      cause = {cause, $sformatf(", %0d wakes and %0d irq checks", wakes, irq_checks)};
    end
    if (register_failures + output_failures + clamp_failures + reset_failures + irq_failures > 0 || fewest_periods == 0 ||
        reset_checks == 0 || cause != "") begin
      $display("POWER FAIL %0d top registers and %0d outputs unknown, %0d clamp checks failed, %0d reset flops unknown after %0d resets, %0d interrupt checks failed, slice off periods %0d %0d %0d %0d%s",
               register_failures, output_failures, clamp_failures, reset_failures, reset_checks, irq_failures,
               off_periods[0], off_periods[1], off_periods[2], off_periods[3], cause);
    end else begin
      $display("POWER PASS slice off periods %0d %0d %0d %0d over %0d cycles, %0d injections, %0d clamp checks, %0d top registers known and kept, %0d resets with every reset flop known, IRQ_STATUS bit 5 set at %0d wakes, irq followed the enabled bits in %0d hclk cycles (%0d high)",
               off_periods[0], off_periods[1], off_periods[2], off_periods[3], off_cycles, injections, clamp_checks,
               $countones(known), reset_checks, wakes, irq_checks, irq_high_checks);
    end
  end

endmodule

# ECO wake_irq, bench: IRQ_STATUS and IRQ_ENABLE bit 5 in the interrupt checks, and the directed run wake_irq (Interface, Registers, Power-manager handshake, Requests that meet, Resets)
--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -14,6 +14,7 @@
   localparam int SETTLE_CYCLES = 32;
   localparam int RESET_READ_CYCLES = 64;
   localparam int IRQ_SETTLE_CYCLES = 8;
+  localparam int ACK_WAIT_CYCLES = 200;
   localparam realtime HCLK_HALF = 1.0;
 
   // inputs change just after each edge, since in Verilator a bench assignment at the edge reaches flops on that same edge
@@ -44,11 +45,33 @@
   localparam logic [7:0] KIND_AT_LEAST = 8'h04;
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
+  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00c;
   localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
   localparam logic [11:0] SLICE_HYP_ADDRESS = 12'h080;
   localparam logic [11:0] SLICE_BUSY_ADDRESS = 12'h084;
   localparam logic [11:0] CYCLE_COUNT_ADDRESS = 12'h0b0;
+  localparam logic [11:0] COUNTER_CLEAR_ADDRESS = 12'h0b4;
+
+  // IRQ_STATUS bit 5 and the edges of the power controller
+  localparam logic [31:0] SLICES_ON = 32'h0000_0020;
+  localparam logic [31:0] STATUS_SLICES_ON = 32'h0000_0002;
+  localparam logic [31:0] STATUS_SLEEP_ACK = 32'h0000_0004;
+  localparam int WAKE_EDGES = 21;
+  localparam int RESET_WAKE_EDGES = 24;
+  localparam int BOUNCE_EDGES = 25;
+  localparam int DRAIN_EDGES = 6;
+  localparam int DRAIN_WAKE_EDGES = 26;
+  localparam int HCLK_PERIOD_PS = 2000;
+  localparam int PHASE_LIMIT = 20000;
+  localparam int PROBE_LEAD = 300;
+  localparam int PROBE_EVENT = 100;
+  localparam int PROBE_ACCESS = 10;
+  localparam int PROBE_RESET_ACCESS = 13;
+  localparam int PROBE_SHIFTS = 6;
+  localparam int PROBE_RESET_CYCLES = 40;
+  localparam int TRAFFIC_WORDS = 4000;
+  localparam int TRAFFIC_GAP = 3;
 
   typedef enum logic [1:0] {
     RESPONSE_OKAY,
@@ -189,9 +212,23 @@
   logic ahb_error_first;
 
   // interrupt enables as last written, and the hclk cycles for which they have been all zero
-  logic [4:0] irq_enable;
+  logic [5:0] irq_enable;
   int irq_quiet_cycles;
 
+  // edges of pm_sleep_ack, rst_n and irq, kept for the wake_irq checks
+  logic ack_seen;
+  int ack_fall_cycle;
+  int ack_rise_cycle;
+  realtime ack_fall_time;
+  int reset_fall_cycle;
+  int reset_rise_cycle;
+  logic irq_seen;
+  int irq_falls;
+  realtime irq_rise_time;
+  int phase_cycles;
+  logic [31:0] probe_status [PROBE_SHIFTS];
+  logic [31:0] probe_pending [PROBE_SHIFTS];
+
   real clk_period;
   realtime clk_high;
   realtime clk_low;
@@ -485,7 +522,7 @@
     end
 
     // irq is the OR of enabled status bits, so with none enabled it stays low
-    if (irq_enable != 5'd0) begin
+    if (irq_enable != 6'd0) begin
       irq_quiet_cycles = 0;
     end else if (irq_quiet_cycles < IRQ_SETTLE_CYCLES) begin
       irq_quiet_cycles++;
@@ -494,6 +531,40 @@
     end
   end
 
+  // port edges for the wake_irq test, taken just after each clock edge
+  always begin
+    @(posedge clk);
+    #(CLK_DRIVE / 2.0);
+    if (ack_seen === 1'b1 && pm_sleep_ack === 1'b0) begin
+      ack_fall_cycle = clk_cycles;
+      ack_fall_time = $realtime;
+    end
+    if (ack_seen === 1'b0 && pm_sleep_ack === 1'b1) begin
+      ack_rise_cycle = clk_cycles;
+    end
+    ack_seen = pm_sleep_ack;
+  end
+
+  always @(posedge rst_n or negedge rst_n) begin
+    if (rst_n) begin
+      reset_rise_cycle = clk_cycles;
+    end else begin
+      reset_fall_cycle = clk_cycles;
+    end
+  end
+
+  always begin
+    @(posedge hclk);
+    #(HCLK_DRIVE / 2.0);
+    if (irq_seen !== 1'b1 && irq === 1'b1) begin
+      irq_rise_time = $realtime;
+    end
+    if (irq_seen === 1'b1 && irq !== 1'b1) begin
+      irq_falls++;
+    end
+    irq_seen = irq;
+  end
+
   // bus master
   task automatic ahb_wait_ready();
     int waited;
@@ -530,12 +601,12 @@
 
       // the level leaves clk in the same cycle as the acknowledge of the read, through the same
       // synchroniser, so it is high by the time the read completes
-      if (!bus_error && !data_phase.write && data_phase.address == IRQ_STATUS_ADDRESS && (bus_rdata[4:0] & irq_enable) != 5'd0
+      if (!bus_error && !data_phase.write && data_phase.address == IRQ_STATUS_ADDRESS && (bus_rdata[5:0] & irq_enable) != 6'd0
           && irq !== 1'b1) begin
-        fail($sformatf("irq low while IRQ_STATUS reads %02x with %02x enabled", bus_rdata[4:0], irq_enable));
+        fail($sformatf("irq low while IRQ_STATUS reads %02x with %02x enabled", bus_rdata[5:0], irq_enable));
       end
       if (!bus_error && data_phase.write && data_phase.address == IRQ_ENABLE_ADDRESS) begin
-        irq_enable = data_phase.wdata[4:0];
+        irq_enable = data_phase.wdata[5:0];
       end
       read_data = bus_rdata;
       read_error = bus_error;
@@ -615,7 +686,7 @@
     @(posedge clk);
     #(clk_period / 4.0);
     rst_n = 1'b0;
-    irq_enable = 5'd0;
+    irq_enable = 6'd0;
     start = clk_cycles;
 
     // a transfer that the reset cuts into ends first
@@ -697,6 +768,426 @@
     $display("FIGURE lanes %0d", lanes);
   endtask
 
+  // the wake_irq run, which has no case program
+  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
+    ahb_start(make_transfer(1'b1, address, wdata, RESPONSE_OKAY));
+    ahb_drain();
+  endtask
+
+  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string when);
+    ahb_read(address);
+    if (read_data !== expected) begin
+      fail($sformatf("0x%03x read %08x %s, expected %08x", address, read_data, when, expected));
+    end
+  endtask
+
+  task automatic wait_hclk(input int cycles);
+    repeat (cycles) @(posedge hclk);
+    #(HCLK_DRIVE);
+    ahb_aligned = 1'b1;
+  endtask
+
+  task automatic expect_irq(input logic level, input string when);
+    wait_hclk(IRQ_SETTLE_CYCLES);
+    if (irq !== level) begin
+      fail($sformatf("irq %b %0d hclk cycles %s", irq, IRQ_SETTLE_CYCLES, when));
+    end
+  endtask
+
+  // pm_sleep_ack must take the level at exactly the given edge, counted from edge 0 at cycle first
+  task automatic expect_ack(input logic level, input int first, input int edges, input string from);
+    int seen;
+    while (pm_sleep_ack !== level || (level ? ack_rise_cycle : ack_fall_cycle) <= first) begin
+      if (clk_cycles > first + edges + ACK_WAIT_CYCLES) begin
+        fail($sformatf("pm_sleep_ack not %b by edge %0d counted from %s", level, edges + ACK_WAIT_CYCLES, from));
+      end
+      @(posedge clk);
+      #(CLK_DRIVE);
+    end
+    seen = (level ? ack_rise_cycle : ack_fall_cycle) - first;
+    if (seen != edges) begin
+      fail($sformatf("pm_sleep_ack %s at edge %0d counted from %s, expected edge %0d", level ? "rose" : "fell", seen, from, edges));
+    end
+    ahb_aligned = 1'b0;
+  endtask
+
+  // with nothing in flight, pm_sleep_ack rises at edge 6
+  task automatic sleep_slices();
+    int first;
+    ahb_drain();
+    wait_until_cycle(clk_cycles + 1);
+    pm_sleep_req = 1'b1;
+    first = clk_cycles + 1;
+    expect_ack(1'b1, first, DRAIN_EDGES, "the rise of pm_sleep_req");
+  endtask
+
+  task automatic wake_slices();
+    int first;
+    ahb_drain();
+    wait_until_cycle(clk_cycles + 1);
+    pm_sleep_req = 1'b0;
+    first = clk_cycles + 1;
+    expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
+  endtask
+
+  // bit 5 is set with pm_sleep_ack falling, the level rises at the next edge, and irq follows through its synchroniser
+  task automatic expect_irq_after_wake(input realtime quiet_from);
+    realtime level_time;
+    level_time = ack_fall_time + clk_period;
+    while ($realtime < level_time) begin
+      @(posedge hclk);
+    end
+    wait_hclk(IRQ_SETTLE_CYCLES);
+    if (irq !== 1'b1) begin
+      fail($sformatf("irq low %0d hclk cycles after the interrupt level rose with IRQ_STATUS bit 5", IRQ_SETTLE_CYCLES));
+    end
+    if (irq_rise_time <= quiet_from || irq_rise_time < level_time) begin
+      fail($sformatf("irq rose at %0.3f ns, before the edge after IRQ_STATUS bit 5 was set (%0.3f ns)", irq_rise_time,
+                     level_time));
+    end
+  endtask
+
+  task automatic core_reset_alone(input int cycles);
+    ahb_drain();
+    @(posedge clk);
+    #(clk_period / 4.0);
+    rst_n = 1'b0;
+    irq_enable = 6'd0;
+    wait_until_cycle(clk_cycles + cycles);
+    #(clk_period / 4.0 - CLK_DRIVE);
+    rst_n = 1'b1;
+    wait_until_cycle(clk_cycles + SETTLE_CYCLES);
+    ahb_aligned = 1'b0;
+  endtask
+
+  // clk and hclk stand in the same phase every phase_cycles clk cycles, so a transfer started at the same point of
+  // that grid is performed at the same clk edge
+  function automatic int grid_after(input int cycle);
+    return (cycle / phase_cycles + 1) * phase_cycles;
+  endfunction
+
+  task automatic find_phase_cycles();
+    int period_ps;
+    int a;
+    int b;
+    int remainder;
+    period_ps = int'(clk_period * 1000.0);
+    a = period_ps;
+    b = HCLK_PERIOD_PS;
+    while (b != 0) begin
+      remainder = a % b;
+      a = b;
+      b = remainder;
+    end
+    phase_cycles = HCLK_PERIOD_PS / a;
+    if (phase_cycles > PHASE_LIMIT) begin
+      fail($sformatf("clk (%0d ps) and hclk come back into phase only every %0d clk cycles", period_ps, phase_cycles));
+    end
+  endtask
+
+  // one transfer at a fixed point of the grid, the slices woken (or the core released) shift cycles ahead of it;
+  // the slices start asleep with bit 5 clear, or set for a write
+  task automatic probe(input logic after_reset, input int shift, input logic write, input logic [11:0] address,
+                       input logic [31:0] wdata, output logic [31:0] data);
+    int start;
+    int first;
+    sleep_slices();
+    if (write) begin
+      wake_slices();
+      sleep_slices();
+      check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep before a probe");
+    end else begin
+      ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+      check_read(IRQ_STATUS_ADDRESS, 32'h0, "asleep before a probe");
+    end
+    if (after_reset) begin
+      wake_slices();
+    end
+
+    start = grid_after(clk_cycles + PROBE_LEAD);
+    if (after_reset) begin
+      wait_until_cycle(start + PROBE_EVENT - shift - PROBE_RESET_CYCLES);
+      #(clk_period / 4.0 - CLK_DRIVE);
+      rst_n = 1'b0;
+      irq_enable = 6'd0;
+      wait_until_cycle(start + PROBE_EVENT - shift);
+      #(clk_period / 4.0 - CLK_DRIVE);
+      rst_n = 1'b1;
+      first = clk_cycles;
+      wait_until_cycle(start + PROBE_EVENT + PROBE_RESET_ACCESS);
+    end else begin
+      wait_until_cycle(start + PROBE_EVENT - shift);
+      pm_sleep_req = 1'b0;
+      first = clk_cycles + 1;
+      wait_until_cycle(start + PROBE_EVENT + PROBE_ACCESS);
+    end
+    ahb_aligned = 1'b0;
+    ahb_start(make_transfer(write, address, wdata, RESPONSE_OKAY));
+    ahb_drain();
+    data = read_data;
+    if (after_reset) begin
+      expect_ack(1'b0, first, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
+    end else begin
+      expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
+    end
+  endtask
+
+  // a read performed in the cycle that ends at the edge of the set sees STATUS bit 1 high and pm_sleep_ack still
+  // high, one a cycle earlier sees STATUS bit 1 low, and one a cycle later pm_sleep_ack low and bit 5 set
+  task automatic judge_probes(input string what, input int edge_number, output int at_edge);
+    logic on;
+    logic ack;
+    int stage;
+    logic [31:0] expected;
+    at_edge = -1;
+    stage = 0;
+    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
+      on = (probe_status[shift] & STATUS_SLICES_ON) != 0;
+      ack = (probe_status[shift] & STATUS_SLEEP_ACK) != 0;
+      $display("srch_tb: %s probe %0d: STATUS bits 2:1 %b%b, IRQ_STATUS %02x", what, shift, ack, on, probe_pending[shift]);
+      if (!on && !ack || !ack && stage < 1 || !on && stage > 0 || on && ack && stage > 1) begin
+        fail($sformatf("%s probe %0d: STATUS bits 2:1 read %b%b, out of the order 10, 11 (edge %0d), 01", what, shift, ack, on,
+                       edge_number));
+      end
+      if (on && ack) begin
+        at_edge = shift;
+        stage = 1;
+      end else if (on) begin
+        stage = 2;
+      end
+    end
+    if (at_edge < 1 || at_edge > PROBE_SHIFTS - 3) begin
+      fail($sformatf("%s probes: no read in the cycle ending at edge %0d with two later ones", what, edge_number));
+    end
+
+    // each probe a cycle later than the one before
+    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
+      expected = shift > at_edge ? SLICES_ON : 32'h0;
+      if (probe_pending[shift] !== expected) begin
+        fail($sformatf("IRQ_STATUS read %08x in the cycle ending at edge %0d of the %s, expected %08x", probe_pending[shift],
+                       edge_number + shift - at_edge, what, expected));
+      end
+    end
+  endtask
+
+  task automatic run_wake_irq();
+    logic [31:0] data;
+    int at_edge;
+    int offset;
+    int first;
+    int start;
+    int falls;
+    realtime quiet_from;
+
+    find_phase_cycles();
+    for (int index = 0; index < TRAFFIC_WORDS; index++) begin
+      sample_memory[index] = {4'h0, 32'(index) * 32'h9e37_79b9, 32'(index) ^ 32'h5a5a_0f0f};
+    end
+    sample_count = TRAFFIC_WORDS;
+
+    // the first wake after the core reset sets bit 5 alone, and with no enable irq stays low
+    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the first wake");
+    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after the core reset");
+
+    // the other enables leave irq low, and bit 5's raises it
+    ahb_write(IRQ_ENABLE_ADDRESS, 32'h1f);
+    quiet_from = $realtime;
+    wait_hclk(2 * IRQ_SETTLE_CYCLES);
+    if (irq !== 1'b0 || irq_rise_time > quiet_from) begin
+      fail("irq rose with IRQ_STATUS bit 5 set and IRQ_ENABLE bit 5 clear");
+    end
+    ahb_write(IRQ_ENABLE_ADDRESS, 32'hffff_ffff);
+    expect_irq(1'b1, "after IRQ_ENABLE bit 5 was set with IRQ_STATUS bit 5 set");
+    check_read(IRQ_ENABLE_ADDRESS, 32'h3f, "after a write of all ones");
+
+    // write one to clear
+    falls = irq_falls;
+    ahb_write(IRQ_STATUS_ADDRESS, ~SLICES_ON);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a write of ones to every bit but 5");
+    if (irq_falls != falls || irq !== 1'b1) begin
+      fail("irq fell after a write of ones to every IRQ_STATUS bit but 5");
+    end
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
+    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a write of one to bit 5");
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a second write of one to bit 5");
+    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);
+
+    // a sleep leaves the bit clear, and the wake sets it at edge 21
+    quiet_from = $realtime;
+    sleep_slices();
+    check_read(IRQ_STATUS_ADDRESS, 32'h0, "with the slices asleep");
+    wake_slices();
+    expect_irq_after_wake(quiet_from);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake");
+
+    // a sleep request with the bit pending leaves it set, and irq high throughout
+    falls = irq_falls;
+    sleep_slices();
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep, with bit 5 set before the sleep request");
+    wake_slices();
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake with bit 5 pending");
+    if (irq_falls != falls || irq !== 1'b1) begin
+      fail("irq fell across a sleep and wake with IRQ_STATUS bit 5 pending");
+    end
+
+    // a sleep request during the wake lets it finish and set the bit at edge 21, and the slices sleep again at edge 25
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
+    sleep_slices();
+    quiet_from = $realtime;
+    wait_until_cycle(clk_cycles + 1);
+    pm_sleep_req = 1'b0;
+    first = clk_cycles + 1;
+    wait_until_cycle(first + 10);
+    pm_sleep_req = 1'b1;
+    expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
+    expect_ack(1'b1, first, BOUNCE_EDGES, "the fall of pm_sleep_req");
+    expect_irq_after_wake(quiet_from);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep after a sleep request during the wake");
+
+    // a request that falls during the drain lets the sleep finish at edge 6, and the wake after it sets the bit at
+    // edge 26
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
+    wake_slices();
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake");
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
+    quiet_from = $realtime;
+    wait_until_cycle(clk_cycles + 1);
+    pm_sleep_req = 1'b1;
+    first = clk_cycles + 1;
+    wait_until_cycle(first + 1);
+    pm_sleep_req = 1'b0;
+    expect_ack(1'b1, first, DRAIN_EDGES, "the rise of pm_sleep_req");
+    expect_ack(1'b0, first, DRAIN_WAKE_EDGES, "the rise of pm_sleep_req");
+    expect_irq_after_wake(quiet_from);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a request that fell during the drain");
+
+    // an AHB reset alone keeps bit 5 and its enable, and irq comes back once its synchroniser has refilled; the first
+    // transfer goes in the first cycle after the reset
+    falls = irq_falls;
+    ahb_aligned = 1'b0;
+    ahb_reset(4);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "in the first cycle after an AHB reset");
+    check_read(IRQ_ENABLE_ADDRESS, SLICES_ON, "after an AHB reset");
+    expect_irq(1'b1, "after an AHB reset with IRQ_STATUS bit 5 set and enabled");
+    if (irq_falls == falls) begin
+      fail("irq stayed high through an AHB reset");
+    end
+
+    // a core reset alone in mid-traffic clears the bit and its enable, and the wake after it sets the bit at the
+    // 24th clk edge after rst_n rises; the first transfer after the reset enables it again
+    stream_samples(TRAFFIC_WORDS / 4, TRAFFIC_GAP);
+    wait_until_cycle(clk_cycles + 200);
+    falls = irq_falls;
+    quiet_from = $realtime;
+    core_reset(PROBE_RESET_CYCLES, 1'b1, IRQ_ENABLE_ADDRESS, SLICES_ON);
+    if (irq_falls == falls) begin
+      fail("irq stayed high through a core reset");
+    end
+    if (ack_rise_cycle != reset_fall_cycle + 1) begin
+      fail($sformatf("pm_sleep_ack rose %0d clk edges after rst_n fell, expected 1", ack_rise_cycle - reset_fall_cycle));
+    end
+    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
+    if (read_error) begin
+      check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after a core reset and a refused write");
+    end else begin
+      irq_enable = SLICES_ON[5:0];
+      check_read(IRQ_ENABLE_ADDRESS, SLICES_ON, "after a core reset and a write in its first cycle");
+      expect_irq_after_wake(quiet_from);
+    end
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the wake that follows a core reset");
+
+    // a core reset alone with the slices asleep and the bit pending clears it, and nothing sets it until the wake
+    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);
+    expect_irq(1'b1, "with IRQ_STATUS bit 5 set and enabled");
+    sleep_slices();
+    falls = irq_falls;
+    core_reset_alone(PROBE_RESET_CYCLES);
+    if (irq_falls == falls || irq !== 1'b0) begin
+      fail("irq stayed high through a core reset with the slices asleep");
+    end
+    if (pm_sleep_ack !== 1'b1 || ack_fall_cycle > reset_fall_cycle) begin
+      fail("the slices woke after a core reset with pm_sleep_req high");
+    end
+    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a core reset with the slices asleep");
+    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after a core reset with the slices asleep");
+    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);
+    quiet_from = $realtime;
+    wait_hclk(2 * IRQ_SETTLE_CYCLES);
+    check_read(IRQ_STATUS_ADDRESS, 32'h0, "asleep after a core reset");
+    if (irq_rise_time > quiet_from) begin
+      fail("irq rose with the slices asleep after a core reset");
+    end
+    wake_slices();
+    expect_irq_after_wake(quiet_from);
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the wake that follows a core reset");
+
+    // a core reset in the middle of a wake: the slices wake again at the 24th clk edge after rst_n rises
+    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
+    sleep_slices();
+    wait_until_cycle(clk_cycles + 1);
+    pm_sleep_req = 1'b0;
+    wait_until_cycle(clk_cycles + 10);
+    core_reset_alone(PROBE_RESET_CYCLES);
+    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
+    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a core reset during a wake");
+
+    // the exact edge of the set, a wake's and the first after a core reset in mid-traffic, each read twice at one
+    // point of the grid, for STATUS and for IRQ_STATUS
+    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
+      probe(1'b0, shift, 1'b0, STATUS_ADDRESS, 32'h0, data);
+      probe_status[shift] = data;
+      probe(1'b0, shift, 1'b0, IRQ_STATUS_ADDRESS, 32'h0, data);
+      probe_pending[shift] = data;
+    end
+    judge_probes("wake", WAKE_EDGES, at_edge);
+
+    stream_samples(TRAFFIC_WORDS / 2, 2 * PROBE_SHIFTS * phase_cycles / (TRAFFIC_WORDS / 2));
+    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
+      probe(1'b1, shift, 1'b0, STATUS_ADDRESS, 32'h0, data);
+      probe_status[shift] = data;
+      probe(1'b1, shift, 1'b0, IRQ_STATUS_ADDRESS, 32'h0, data);
+      probe_pending[shift] = data;
+    end
+    judge_probes("first wake after a core reset", RESET_WAKE_EDGES, offset);
+
+    // a write is placed on the grid as a read is, give or take the offset that COUNTER_CLEAR and CYCLE_COUNT show,
+    // since after a clear in the cycle ending at edge E, CYCLE_COUNT reads F - 1 - E in the cycle ending at edge F
+    ahb_drain();
+    start = grid_after(clk_cycles + PROBE_LEAD);
+    wait_until_cycle(start + PROBE_EVENT + PROBE_ACCESS);
+    ahb_aligned = 1'b0;
+    ahb_write(COUNTER_CLEAR_ADDRESS, 32'h1);
+    wait_until_cycle(start + phase_cycles + PROBE_EVENT + PROBE_ACCESS);
+    ahb_aligned = 1'b0;
+    ahb_read(CYCLE_COUNT_ADDRESS);
+    offset = phase_cycles - 1 - int'(read_data);
+    $display("srch_tb: a write is performed %0d clk cycles after a read started at the same point", offset);
+    if (offset < -PROBE_SHIFTS || offset > PROBE_SHIFTS) begin
+      fail($sformatf("a write is performed %0d clk cycles after a read started at the same point", offset));
+    end
+
+    // a write of one to bit 5 in the cycle ending at edge 20 or 21 of a wake loses to the set, and at 22 or 23 clears
+    for (int step = -1; step <= 2; step++) begin
+      probe(1'b0, at_edge + step - offset, 1'b1, IRQ_STATUS_ADDRESS, SLICES_ON, data);
+      wait_until_cycle(clk_cycles + SETTLE_CYCLES);
+      ahb_aligned = 1'b0;
+      check_read(IRQ_STATUS_ADDRESS, step <= 0 ? SLICES_ON : 32'h0,
+                 $sformatf("after a write of one to bit 5 in the cycle ending at edge %0d of a wake", WAKE_EDGES + step));
+    end
+
+    $display("srch_tb: wake_irq done at clk cycle %0d", clk_cycles);
+    if (!failed) begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
   task automatic run_program();
     logic [7:0] opcode;
     logic [23:0] a;
@@ -862,8 +1353,18 @@
     ahb_reset_acted = 1'b0;
     ahb_data_active = 1'b0;
     ahb_error_first = 1'b0;
-    irq_enable = 5'd0;
+    irq_enable = 6'd0;
     irq_quiet_cycles = 0;
+    ack_seen = 1'b1;
+    ack_fall_cycle = -1;
+    ack_rise_cycle = -1;
+    ack_fall_time = 0.0;
+    reset_fall_cycle = -1;
+    reset_rise_cycle = -1;
+    irq_seen = 1'b0;
+    irq_falls = 0;
+    irq_rise_time = 0.0;
+    phase_cycles = 0;
 
     rst_n = 1'b0;
     hresetn = 1'b0;
@@ -886,8 +1387,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
-    load_case();
-    apply_head();
+    if (test_name != "wake_irq") begin
+      load_case();
+      apply_head();
+    end
     $display("srch_tb: test %s, %0d commands, %0d sample words, %0d report expectations", test_name, command_count, sample_count,
              expect_count);
 
@@ -900,7 +1403,11 @@
     rst_n = 1'b1;
     wait_until_cycle(FIRST_RESET_CYCLES + SETTLE_CYCLES);
 
-    run_program();
+    if (test_name == "wake_irq") begin
+      run_wake_irq();
+    end else begin
+      run_program();
+    end
   end
 
 endmodule

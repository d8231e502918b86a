module srch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PROGRAM_WORDS = 4096;
  localparam int SAMPLE_WORDS = 262144;
  localparam int EXPECT_WORDS = 1024;
  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int SAMPLE_STALL_CYCLES = 20000;
  localparam int AHB_STALL_CYCLES = 4000;
  localparam int POLL_CYCLES = 100000;
  localparam int FIRST_RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 32;
  localparam int RESET_READ_CYCLES = 64;
  localparam int IRQ_SETTLE_CYCLES = 8;
  localparam int ACK_WAIT_CYCLES = 200;
  localparam realtime HCLK_HALF = 1.0;

  // inputs change just after each edge, since in Verilator a bench assignment at the edge reaches flops on that same edge
  localparam realtime HCLK_DRIVE = 0.2;
  localparam realtime CLK_DRIVE = 0.1;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SEND = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_REPORTS = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_AHB_RESET = 8'h07;
  localparam logic [7:0] OP_SLEEP_REQ = 8'h08;
  localparam logic [7:0] OP_VDDS_OK = 8'h09;
  localparam logic [7:0] OP_SLEEP_ACK = 8'h0a;
  localparam logic [7:0] OP_READY = 8'h0b;
  localparam logic [7:0] OP_STREAM = 8'h0c;
  localparam logic [7:0] OP_POLL = 8'h0d;
  localparam logic [7:0] OP_FIGURES = 8'h0e;
  localparam logic [7:0] OP_ERROR = 8'h0f;
  localparam logic [7:0] OP_RESET_WRITE = 8'h10;
  localparam logic [7:0] OP_RESET_CUT = 8'h11;
  localparam logic [7:0] OP_AHB_RESET_CUT = 8'h20;
  localparam logic [7:0] OP_AHB_RESET_SWEEP = 8'h21;
  localparam logic [7:0] OP_CORE_RESET_SWEEP = 8'h22;
  localparam logic [7:0] OP_SPAN_START = 8'h30;
  localparam logic [7:0] OP_SPAN_STOP = 8'h31;
  localparam logic [7:0] OP_SPAN_CHECK = 8'h32;
  localparam logic [7:0] OP_PASS_WATCH = 8'h33;
  localparam logic [7:0] OP_PASS_GAPS = 8'h34;
  localparam logic [7:0] OP_PEAK_START = 8'h40;
  localparam logic [7:0] OP_PEAK_END = 8'h41;
  localparam logic [7:0] OP_EXACT_REPORTS = 8'h42;
  localparam logic [7:0] OP_BASE_END = 8'h43;
  localparam logic [7:0] OP_END = 8'hff;

  localparam logic [7:0] KIND_EXACT = 8'h01;
  localparam logic [7:0] KIND_RANGE = 8'h03;
  localparam logic [7:0] KIND_AT_LEAST = 8'h04;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] FINGER_CMD_ADDRESS = 12'h050;
  localparam logic [11:0] ACTIVE_ADDRESS = 12'h054;
  localparam logic [11:0] SLICE_HYP_ADDRESS = 12'h080;
  localparam logic [11:0] SLICE_BUSY_ADDRESS = 12'h084;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h0a0;
  localparam logic [11:0] BUBBLE_COUNT_ADDRESS = 12'h0a4;
  localparam logic [11:0] CYCLE_COUNT_ADDRESS = 12'h0b0;
  localparam logic [11:0] COUNTER_CLEAR_ADDRESS = 12'h0b4;

  // finger commands and the bounds of the reset sweeps
  localparam logic [31:0] FINGER_WRITE = 32'h0000_0001;
  localparam logic [31:0] FINGER_RELEASE = 32'h0000_0004;
  localparam int SWEEP_EDGES = 16;
  localparam int CUT_OFFSET_LIMIT = 64;

  // IRQ_STATUS bit 5 and the edges of the power controller
  localparam logic [31:0] SLICES_ON = 32'h0000_0020;
  localparam logic [31:0] STATUS_SLICES_ON = 32'h0000_0002;
  localparam logic [31:0] STATUS_SLEEP_ACK = 32'h0000_0004;
  localparam int WAKE_EDGES = 21;
  localparam int RESET_WAKE_EDGES = 24;
  localparam int BOUNCE_EDGES = 25;
  localparam int DRAIN_EDGES = 6;
  localparam int DRAIN_WAKE_EDGES = 26;
  localparam int HCLK_PERIOD_PS = 2000;
  localparam int PHASE_LIMIT = 20000;
  localparam int PROBE_LEAD = 300;
  localparam int PROBE_EVENT = 100;
  localparam int PROBE_ACCESS = 10;
  localparam int PROBE_RESET_ACCESS = 13;
  localparam int PROBE_SHIFTS = 6;
  localparam int PROBE_RESET_CYCLES = 40;
  localparam int TRAFFIC_WORDS = 4000;
  localparam int TRAFFIC_GAP = 3;

  // peak window
  localparam logic [31:0] STATUS_SLICES_BUSY = 32'h0000_00f0;
  localparam logic [3:0] REPORT_POSITION = 4'd3;
  localparam int SYMBOL_CYCLES = 256;

  // a group of four fingers takes at most 279 + 4 x (11 + 96) = 707 cycles from one group's reports to the next
  localparam int TRACK_GAP_CYCLES = 1024;

  typedef enum logic [1:0] {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_ANY
  } response_t;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    response_t response;
    logic check;
    logic [31:0] expected;
    logic [31:0] mask;
  } transfer_t;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic smp_ready;
  logic smp_sync;
  logic [63:0] smp_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic pm_sleep_req;
  logic pm_sleep_ack;
  logic pm_vdds_ok;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  srch_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_sync(smp_sync),
    .smp_data(smp_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .pm_sleep_req(pm_sleep_req),
    .pm_sleep_ack(pm_sleep_ack),
    .pm_vdds_ok(pm_vdds_ok),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one slave on the bus, so it drives the bus ready itself
  assign hready = hreadyout;

  // test case
  string test_name;
  int pc;
  int program_start;
  logic failed;
  logic [95:0] program_memory [0:PROGRAM_WORDS-1];
  logic [67:0] sample_memory [0:SAMPLE_WORDS-1];
  logic [199:0] expect_memory [0:EXPECT_WORDS-1];
  int command_count;
  int sample_count;
  int expect_count;
  int expect_seen [0:EXPECT_WORDS-1];
  logic [63:0] expect_last [0:EXPECT_WORDS-1];

  // clock domain state, kept by the clk process
  int clk_cycles;
  int reset_edges;
  int release_edges;
  logic reset_acted;
  logic core_quiet;
  int reports_received;
  logic report_waiting;
  logic [63:0] report_held;
  int ready_count;
  logic next_ready;
  int sample_next;
  int samples_sent;
  int stream_left;
  int stream_gap;
  int gap_left;
  int stall_cycles;
  logic next_valid;
  logic stream_busy;

  // peak window state, kept by the clk process of the window
  int peak_clock;
  logic peak_open;
  int peak_start_clock;
  int position_reports;
  int peak_positions;
  int peak_position_last;
  int peak_position_gap;
  int peak_samples;
  int peak_sample_last;
  int peak_sample_shortest;
  int peak_sample_longest;
  int peak_stalls;

  // requests from the program to the clk process
  logic stream_request;
  int stream_request_words;
  int stream_request_gap;
  logic [1:0] ready_mode;
  int ready_period;

  // bus master state, kept by the program
  transfer_t data_phase;
  logic data_phase_valid;
  logic ahb_aligned;
  logic bus_ready;
  logic bus_error;
  logic [31:0] bus_rdata;
  logic [31:0] read_data;
  logic read_error;

  // bus monitor state
  logic ahb_reset_acted;
  logic ahb_data_active;
  logic ahb_error_first;

  // interrupt enables as last written, and the hclk cycles for which they have been all zero
  logic [5:0] irq_enable;
  int irq_quiet_cycles;

  // edges of pm_sleep_ack, rst_n and irq, kept for the wake_irq checks
  logic ack_seen;
  int ack_fall_cycle;
  int ack_rise_cycle;
  realtime ack_fall_time;
  int reset_fall_cycle;
  int reset_rise_cycle;
  logic irq_seen;
  int irq_falls;
  realtime irq_rise_time;
  int phase_cycles;
  logic [31:0] probe_status [PROBE_SHIFTS];
  logic [31:0] probe_pending [PROBE_SHIFTS];

  // clk cycles between program steps, and the first PEAK word of slice 0's job in each pass of one search
  localparam int SPANS = 4;
  localparam int WATCHED_PASSES = 64;
  int span_start [SPANS];
  int span_length [SPANS];
  logic watch_armed = 1'b0;
  logic [7:0] watch_source;
  int watch_first;
  int watch_pass_width;
  int watch_job_width;
  int watch_offset;
  int watch_time [WATCHED_PASSES];

  real clk_period;
  realtime clk_high;
  realtime clk_low;

  initial begin
    clk = 1'b0;
    clk_period = 0.889;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever begin
      #(HCLK_HALF);
      hclk = ~hclk;
    end
  end

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, command %0d, %0.3f ns)", reason, test_name, pc, $realtime);
    end
    failed = 1'b1;
    $finish;
    wait (!failed);
  endtask

  // case files
  function automatic logic file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      program_memory[index] = '0;
    end
    for (int index = 0; index < SAMPLE_WORDS; index++) begin
      sample_memory[index] = '1;
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      expect_memory[index] = '0;
      expect_seen[index] = 0;
      expect_last[index] = '0;
    end

    if (!file_exists({folder, "program.hex"})) begin
      fail({"there is no ", folder, "program.hex"});
    end
    $readmemh({folder, "program.hex"}, program_memory);
    command_count = 0;
    while (command_count < PROGRAM_WORDS && program_memory[command_count][95:88] != OP_END) begin
      command_count++;
    end
    if (command_count == PROGRAM_WORDS) begin
      fail("program.hex has no end command");
    end
    command_count++;

    // a sample line has at most bit 64 set in its top digit, so all ones marks the end
    if (file_exists({folder, "samples.hex"})) begin
      $readmemh({folder, "samples.hex"}, sample_memory);
    end
    sample_count = 0;
    while (sample_count < SAMPLE_WORDS && sample_memory[sample_count][67:65] == 3'b000) begin
      sample_count++;
    end
    if (sample_count == SAMPLE_WORDS) begin
      fail($sformatf("samples.hex holds more than the %0d words the bench can take", SAMPLE_WORDS - 1));
    end

    if (file_exists({folder, "expect.hex"})) begin
      $readmemh({folder, "expect.hex"}, expect_memory);
    end
    expect_count = 0;
    while (expect_count < EXPECT_WORDS && expect_memory[expect_count][199:192] != 8'h00) begin
      if (expect_memory[expect_count][199:192] > KIND_AT_LEAST) begin
        fail($sformatf("expectation %0d has the unknown kind %02x", expect_count, expect_memory[expect_count][199:192]));
      end
      if (expect_memory[expect_count][31:24] > 63 || expect_memory[expect_count][31:24] < expect_memory[expect_count][23:16]) begin
        fail($sformatf("expectation %0d has the field [%0d:%0d]", expect_count, expect_memory[expect_count][31:24], expect_memory[expect_count][23:16]));
      end
      expect_count++;
    end
    if (expect_count == EXPECT_WORDS) begin
      fail($sformatf("expect.hex holds more than the %0d entries the bench can take", EXPECT_WORDS - 1));
    end
  endtask

  // reports
  task automatic take_report(input logic [63:0] report);
    logic matched;
    matched = 1'b0;
    reports_received++;
    for (int entry = 0; entry < expect_count; entry++) begin
      if ((report & expect_memory[entry][191:128]) == expect_memory[entry][127:64]) begin
        matched = 1'b1;
        expect_seen[entry]++;
        expect_last[entry] = report;
        if (expect_memory[entry][199:192] == KIND_EXACT && expect_seen[entry] > int'(expect_memory[entry][15:0])) begin
          fail($sformatf("report %016x is one more than the %0d that expectation %0d allows", report, expect_memory[entry][15:0], entry));
        end
      end
    end
    if (!matched) begin
      fail($sformatf("unexpected report %016x", report));
    end
  endtask

  task automatic check_expectations();
    logic [7:0] kind;
    int needed;
    int msb;
    int lsb;
    logic [63:0] field;
    logic [15:0] low;
    logic [15:0] high;
    for (int entry = 0; entry < expect_count; entry++) begin
      kind = expect_memory[entry][199:192];
      needed = int'(expect_memory[entry][15:0]);
      if (kind == KIND_EXACT && expect_seen[entry] != needed) begin
        fail($sformatf("expectation %0d (mask %016x value %016x) saw %0d reports, %0d expected", entry, expect_memory[entry][191:128],
                       expect_memory[entry][127:64], expect_seen[entry], needed));
      end
      if ((kind == KIND_AT_LEAST || kind == KIND_RANGE) && expect_seen[entry] < needed) begin
        fail($sformatf("expectation %0d (mask %016x value %016x) saw %0d reports, at least %0d expected", entry, expect_memory[entry][191:128],
                       expect_memory[entry][127:64], expect_seen[entry], needed));
      end
      if (kind == KIND_RANGE) begin
        msb = int'(expect_memory[entry][31:24]);
        lsb = int'(expect_memory[entry][23:16]);
        low = expect_memory[entry][63:48];
        high = expect_memory[entry][47:32];
        field = (expect_last[entry] >> lsb) & ((64'd2 << (msb - lsb)) - 64'd1);
        if (expect_seen[entry] == 0) begin
          fail($sformatf("expectation %0d (mask %016x value %016x) saw no report to judge", entry, expect_memory[entry][191:128],
                         expect_memory[entry][127:64]));
        end
        if (field < 64'(low) || field > 64'(high)) begin
          fail($sformatf("expectation %0d: bits %0d:%0d of the last report %016x are %0d, outside %0d to %0d", entry, msb, lsb,
                         expect_last[entry], field, low, high));
        end
      end
    end
  endtask

  // power manager levels given at the head of the program hold from time 0, before either reset ends
  task automatic apply_head();
    logic [7:0] opcode;
    program_start = 0;
    while (program_start < command_count) begin
      opcode = program_memory[program_start][95:88];
      if (opcode == OP_SLEEP_REQ) begin
        pm_sleep_req = program_memory[program_start][0];
      end else if (opcode == OP_VDDS_OK) begin
        pm_vdds_ok = program_memory[program_start][0];
      end else begin
        break;
      end
      program_start++;
    end
  endtask

  // clk side checks and drivers
  always begin
    @(posedge clk);
    clk_cycles++;
    if (clk_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d clk cycles", WATCHDOG_CYCLES));
    end

    // a gate-level start is unknown until reset has had two edges to act
    if (!rst_n) begin
      release_edges = 0;
      if (reset_edges < 3) begin
        reset_edges++;
      end
      if (reset_edges == 3) begin
        reset_acted = 1'b1;
      end
    end else if (release_edges < 3) begin
      release_edges++;
    end
    core_quiet = !rst_n || release_edges <= 2;

    if (reset_acted && core_quiet && (smp_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
      fail($sformatf("smp_ready %b and rpt_valid %b while the core is in reset", smp_ready, rpt_valid));
    end
    if (reset_acted && !core_quiet && (^{smp_ready, rpt_valid, rpt_data, pm_sleep_ack, scan_out}) === 1'bx) begin
      fail("unknown value on a clk domain output");
    end

    // report link
    if (report_waiting && rst_n && (!rpt_valid || rpt_data !== report_held)) begin
      fail($sformatf("report %016x changed to %016x (rpt_valid %b) before rpt_ready", report_held, rpt_data, rpt_valid));
    end
    report_waiting = reset_acted && rst_n && rpt_valid && !rpt_ready;
    report_held = rpt_data;
    if (reset_acted && rst_n && rpt_valid && rpt_ready) begin
      take_report(rpt_data);
    end

    case (ready_mode)
      2'd0: next_ready = 1'b1;
      2'd1: next_ready = ready_count == 0;
      default: next_ready = 1'b0;
    endcase
    ready_count = ready_count >= ready_period ? 0 : ready_count + 1;

    // sample link
    if (smp_valid && smp_ready) begin
      sample_next++;
      samples_sent++;
      gap_left = stream_gap;
      stall_cycles = 0;
    end
    if (stream_request) begin
      if (sample_next + int'(smp_valid && !smp_ready) + stream_request_words > sample_count) begin
        fail($sformatf("samples.hex holds %0d words, and the program asks for word %0d", sample_count,
                       sample_next + int'(smp_valid && !smp_ready) + stream_request_words));
      end
      stream_left = stream_request_words;
      stream_gap = stream_request_gap;
      stream_request = 1'b0;
    end
    next_valid = smp_valid && !smp_ready;
    if (next_valid && rst_n) begin
      stall_cycles++;
      if (stall_cycles > SAMPLE_STALL_CYCLES) begin
        fail($sformatf("smp_ready low for %0d cycles", SAMPLE_STALL_CYCLES));
      end
    end
    if (!next_valid) begin
      if (stream_left > 0 && gap_left == 0) begin
        next_valid = 1'b1;
        stream_left--;
      end else if (gap_left > 0) begin
        gap_left--;
      end
    end
    stream_busy = stream_left > 0 || next_valid;

    #(CLK_DRIVE);
    rpt_ready = next_ready;
    smp_valid = next_valid;
    if (next_valid) begin
      smp_sync = sample_memory[sample_next][64];
      smp_data = sample_memory[sample_next][63:0];
    end
  end

  // peak window: tracker reports and sample words, counted at the same edges as the link checks
  always @(posedge clk) begin
    peak_clock++;
    if (reset_acted && rst_n && rpt_valid && rpt_ready && rpt_data[63:60] == REPORT_POSITION) begin
      position_reports++;
      if (peak_open) begin
        peak_positions++;
        peak_position_gap = peak_clock - peak_position_last > peak_position_gap ? peak_clock - peak_position_last : peak_position_gap;
        peak_position_last = peak_clock;
      end
    end
    if (peak_open && smp_valid && !smp_ready) begin
      peak_stalls++;
    end
    if (peak_open && smp_valid && smp_ready) begin
      if (peak_samples > 0 && peak_clock - peak_sample_last < peak_sample_shortest) begin
        peak_sample_shortest = peak_clock - peak_sample_last;
      end
      if (peak_clock - peak_sample_last > peak_sample_longest) begin
        peak_sample_longest = peak_clock - peak_sample_last;
      end
      peak_samples++;
      peak_sample_last = peak_clock;
    end
  end

  // AHB-Lite responses
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_acted = 1'b1;
      ahb_data_active = 1'b0;
      ahb_error_first = 1'b0;
    end else if (ahb_reset_acted) begin
      if ((^{hreadyout, hresp, hrdata, irq}) === 1'bx) begin
        fail("unknown value on an hclk domain output");
      end
      if (!ahb_data_active && (!hreadyout || hresp)) begin
        fail($sformatf("hreadyout %b and hresp %b with no transfer in its data phase", hreadyout, hresp));
      end
      if (ahb_error_first && !(hreadyout && hresp)) begin
        fail("ERROR response without its second cycle");
      end
      if (!ahb_error_first && hreadyout && hresp) begin
        fail("ERROR response without its first cycle");
      end
      ahb_error_first = ahb_data_active && hresp && !hreadyout;
      if (hreadyout) begin
        ahb_data_active = hsel && htrans[1];
      end
    end

    // irq is the OR of enabled status bits, so with none enabled it stays low
    if (irq_enable != 6'd0) begin
      irq_quiet_cycles = 0;
    end else if (irq_quiet_cycles < IRQ_SETTLE_CYCLES) begin
      irq_quiet_cycles++;
    end else if (ahb_reset_acted && hresetn && irq !== 1'b0) begin
      fail("irq high with every interrupt disabled");
    end
  end

  // port edges for the wake_irq test, taken just after each clock edge
  always begin
    @(posedge clk);
    #(CLK_DRIVE / 2.0);
    if (ack_seen === 1'b1 && pm_sleep_ack === 1'b0) begin
      ack_fall_cycle = clk_cycles;
      ack_fall_time = $realtime;
    end
    if (ack_seen === 1'b0 && pm_sleep_ack === 1'b1) begin
      ack_rise_cycle = clk_cycles;
    end
    ack_seen = pm_sleep_ack;
  end

  always @(posedge rst_n or negedge rst_n) begin
    if (rst_n) begin
      reset_rise_cycle = clk_cycles;
    end else begin
      reset_fall_cycle = clk_cycles;
    end
  end

  always begin
    @(posedge hclk);
    #(HCLK_DRIVE / 2.0);
    if (irq_seen !== 1'b1 && irq === 1'b1) begin
      irq_rise_time = $realtime;
    end
    if (irq_seen === 1'b1 && irq !== 1'b1) begin
      irq_falls++;
    end
    irq_seen = irq;
  end

  // sampled at the falling edge, so a word seen here is taken at the next rising edge, in cycle clk_cycles + 1
  always @(negedge clk) begin
    if (watch_armed && reset_acted && rst_n && rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[63:60] == 4'd1
        && rpt_data[59:52] == watch_source) begin
      watch_offset = int'(rpt_data[50:39]) - watch_first;
      if (watch_offset >= 0 && watch_offset % watch_pass_width < watch_job_width && watch_offset / watch_pass_width < WATCHED_PASSES
          && watch_time[watch_offset / watch_pass_width] < 0) begin
        watch_time[watch_offset / watch_pass_width] = clk_cycles + 1;
      end
    end
  end

  task automatic watch_passes(input logic [7:0] source, input int first, input int pass_width, input int job_width);
    if (pass_width <= 0 || job_width <= 0) begin
      fail($sformatf("pass watch with a pass of %0d and a job of %0d half chips", pass_width, job_width));
    end
    for (int pass = 0; pass < WATCHED_PASSES; pass++) begin
      watch_time[pass] = -1;
    end
    watch_source = source;
    watch_first = first;
    watch_pass_width = pass_width;
    watch_job_width = job_width;
    watch_armed = 1'b1;
  endtask

  task automatic check_pass_gaps(input int first, input int last, input int length);
    string gaps;
    int wrong;
    watch_armed = 1'b0;
    if (first < 0 || last >= WATCHED_PASSES || last <= first) begin
      fail($sformatf("pass gaps asked for passes %0d to %0d", first, last));
    end
    for (int pass = first; pass <= last; pass++) begin
      if (watch_time[pass] < 0) begin
        fail($sformatf("no PEAK word from slice 0 in pass %0d", pass));
      end
    end
    gaps = "";
    wrong = -1;
    for (int pass = first; pass < last; pass++) begin
      gaps = {gaps, $sformatf(" %0d", watch_time[pass + 1] - watch_time[pass])};
      if (wrong < 0 && watch_time[pass + 1] - watch_time[pass] != length) begin
        wrong = pass;
      end
    end
    $display("srch_tb: first PEAK words of slice 0 in passes %0d to %0d, gaps%s", first, last, gaps);
    if (wrong >= 0) begin
      fail($sformatf("slice 0's first PEAK word of pass %0d came %0d cycles after that of pass %0d, %0d expected", wrong + 1,
                     watch_time[wrong + 1] - watch_time[wrong], wrong, length));
    end
  endtask

  task automatic check_span(input int slot, input int reference, input logic relative, input int low, input int high);
    int length;
    if (slot >= SPANS || reference >= SPANS) begin
      fail($sformatf("span %0d or %0d beyond the %0d the bench keeps", slot, reference, SPANS));
    end
    length = relative ? span_length[slot] - span_length[reference] : span_length[slot];
    $display("srch_tb: span %0d is %0d cycles, %0d against %0d to %0d", slot, span_length[slot], length, low, high);
    if (length < low || length > high) begin
      fail($sformatf("span %0d is %0d cycles (%0d over span %0d), outside %0d to %0d", slot, span_length[slot], length,
                     reference, low, high));
    end
  endtask

  // bus master
  task automatic ahb_wait_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge hclk);
      bus_ready = hreadyout;
      bus_error = hresp;
      bus_rdata = hrdata;
      waited++;
      if (waited > AHB_STALL_CYCLES) begin
        fail($sformatf("hreadyout low for %0d hclk cycles", AHB_STALL_CYCLES));
      end
    end while (!bus_ready);
    #(HCLK_DRIVE);
  endtask

  function automatic string direction(input logic write);
    return write ? "write" : "read";
  endfunction

  task automatic ahb_complete();
    if (data_phase_valid) begin
      if (bus_error && data_phase.response == RESPONSE_OKAY) begin
        fail($sformatf("%s of 0x%03x got ERROR", direction(data_phase.write), data_phase.address));
      end
      if (!bus_error && data_phase.response == RESPONSE_ERROR) begin
        fail($sformatf("%s of 0x%03x got OKAY, ERROR expected", direction(data_phase.write), data_phase.address));
      end
      if (data_phase.check && ((bus_rdata ^ data_phase.expected) & data_phase.mask) != 32'h0) begin
        fail($sformatf("read of 0x%03x returned %08x, expected %08x under mask %08x", data_phase.address, bus_rdata,
                       data_phase.expected, data_phase.mask));
      end

      // the level leaves clk in the same cycle as the acknowledge of the read, through the same
      // synchroniser, so it is high by the time the read completes
      if (!bus_error && !data_phase.write && data_phase.address == IRQ_STATUS_ADDRESS && (bus_rdata[5:0] & irq_enable) != 6'd0
          && irq !== 1'b1) begin
        fail($sformatf("irq low while IRQ_STATUS reads %02x with %02x enabled", bus_rdata[5:0], irq_enable));
      end
      if (!bus_error && data_phase.write && data_phase.address == IRQ_ENABLE_ADDRESS) begin
        irq_enable = data_phase.wdata[5:0];
      end
      read_data = bus_rdata;
      read_error = bus_error;
      data_phase_valid = 1'b0;
    end
  endtask

  // the next address phase overlaps the data phase of the transfer before it
  task automatic ahb_start(input transfer_t transfer);
    if (!ahb_aligned) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    hsel = 1'b1;
    haddr = transfer.address;
    htrans = 2'b10;
    hwrite = transfer.write;
    hsize = transfer.size;
    ahb_wait_ready();
    ahb_complete();
    data_phase = transfer;
    data_phase_valid = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    if (transfer.write) begin
      hwdata = transfer.wdata;
    end
    ahb_aligned = 1'b1;
  endtask

  task automatic ahb_drain();
    if (data_phase_valid) begin
      ahb_wait_ready();
      ahb_complete();
    end
  endtask

  function automatic transfer_t make_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                              input response_t response);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.size = 3'b010;
    transfer.wdata = wdata;
    transfer.response = response;
    transfer.check = 1'b0;
    transfer.expected = 32'h0;
    transfer.mask = 32'h0;
    return transfer;
  endfunction

  task automatic ahb_read(input logic [11:0] address);
    ahb_start(make_transfer(1'b0, address, 32'h0, RESPONSE_OKAY));
    ahb_drain();
  endtask

  // program steps
  task automatic wait_until_cycle(input int cycle);
    while (clk_cycles < cycle) begin
      @(posedge clk);
      #(CLK_DRIVE);
    end
  endtask

  task automatic stream_samples(input int words, input int gap);
    stream_request_words = words;
    stream_request_gap = gap;
    stream_request = 1'b1;
  endtask

  task automatic core_reset(input int cycles, input logic write_after, input logic [11:0] address, input logic [31:0] wdata);
    int start;
    int release_cycle;
    int length;
    string response;
    length = cycles < 1 ? 1 : cycles;
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    irq_enable = 6'd0;
    start = clk_cycles;

    // a transfer that the reset cuts into ends first
    ahb_drain();

    // a long reset also shows that the slave answers ERROR meanwhile
    if (length >= RESET_READ_CYCLES) begin
      wait_until_cycle(start + length / 2);
      ahb_aligned = 1'b0;
      ahb_start(make_transfer(1'b0, ID_ADDRESS, 32'h0, RESPONSE_ERROR));
      ahb_drain();
    end
    wait_until_cycle(start + length);
    #(clk_period / 4.0 - CLK_DRIVE);
    rst_n = 1'b1;
    release_cycle = clk_cycles;

    // the reset synchroniser lets the core go at the second clk edge
    if (write_after) begin
      wait_until_cycle(release_cycle + 2);
      @(posedge hclk);
      #(HCLK_DRIVE);
      ahb_aligned = 1'b1;
      ahb_start(make_transfer(1'b1, address, wdata, RESPONSE_ANY));
      ahb_drain();
      response = read_error ? "ERROR" : "OKAY";
      $display("srch_tb: write of 0x%03x in the first cycle after core reset got %s", address, response);
    end
    wait_until_cycle(release_cycle + SETTLE_CYCLES);
    ahb_aligned = 1'b0;
  endtask

  task automatic ahb_reset(input int cycles);
    // a transfer in flight gets three cycles to start crossing, then is reset under way
    if (data_phase_valid) begin
      for (int edge_index = 0; edge_index < 3 && data_phase_valid; edge_index++) begin
        @(posedge hclk);
        bus_ready = hreadyout;
        bus_error = hresp;
        bus_rdata = hrdata;
        if (bus_ready) begin
          ahb_complete();
        end
      end
      #(HCLK_DRIVE);
    end else if (!ahb_aligned) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    data_phase_valid = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles < 1 ? 1 : cycles) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    ahb_aligned = 1'b1;
  endtask

  // an access with hresetn first low at its edge_number-th hclk edge after the address phase, for cycles cycles, and the
  // bus aligned for the next access in the first cycle after hresetn rises; phase is the time in ps from the edge that
  // ends the first data-phase cycle to the next clk edge
  task automatic ahb_reset_into(input transfer_t transfer, input int edge_number, input int cycles, output logic completed,
                                output int phase);
    int request_ps;
    int period_ps;
    ahb_start(transfer);
    request_ps = int'(($realtime - HCLK_DRIVE + 2.0 * HCLK_HALF) * 1000.0);
    period_ps = int'(clk_period * 1000.0);
    phase = ((int'(clk_low * 1000.0) - request_ps) % period_ps + period_ps) % period_ps;
    completed = 1'b0;
    for (int index = 1; index < edge_number; index++) begin
      @(posedge hclk);
      if (data_phase_valid && hreadyout) begin
        bus_ready = 1'b1;
        bus_error = hresp;
        bus_rdata = hrdata;
        ahb_complete();
        completed = 1'b1;
      end
      #(HCLK_DRIVE);
    end
    data_phase_valid = 1'b0;
    hresetn = 1'b0;
    repeat (cycles < 1 ? 1 : cycles) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    ahb_aligned = 1'b1;
  endtask

  // a command still waiting in the core when hresetn falls
  task automatic ahb_reset_cut(input logic write, input logic [11:0] address, input logic [31:0] wdata, input int edge_number,
                               input int cycles);
    logic completed;
    int phase;
    ahb_reset_into(make_transfer(write, address, wdata, RESPONSE_OKAY), edge_number, cycles, completed, phase);
    if (completed) begin
      fail($sformatf("%s of 0x%03x completed before hresetn fell at hclk edge %0d of its transfer", direction(write), address,
                     edge_number));
    end
  endtask

  // FINGER_CMD writes of one finger, with hresetn first low at each hclk edge from 1 (the end of the first data-phase
  // cycle) to last_edge. Four hclk cycles are 1 ps short of nine clk cycles, so a slot of 4 m hclk cycles starts each
  // write m ps earlier against clk than the one before.
  task automatic ahb_reset_sweep(input int finger, input int rounds, input int last_edge, input int cycles, input int slot);
    realtime slot_start;
    logic completed;
    int phase;
    logic [11:0] active_address;
    string outcome;
    logic active;
    realtime longest;
    int overruns;
    int performed [SWEEP_EDGES];
    int finished [SWEEP_EDGES];
    int earliest [SWEEP_EDGES];
    int latest [SWEEP_EDGES];
    if (last_edge < 1 || last_edge >= SWEEP_EDGES) begin
      fail($sformatf("an AHB reset sweep up to hclk edge %0d, beyond the %0d the bench keeps", last_edge, SWEEP_EDGES - 1));
    end
    for (int edge_number = 0; edge_number < SWEEP_EDGES; edge_number++) begin
      performed[edge_number] = 0;
      finished[edge_number] = 0;
      earliest[edge_number] = PHASE_LIMIT;
      latest[edge_number] = -1;
    end
    active_address = ACTIVE_ADDRESS + 12'(4 * (finger / 32));
    longest = 0.0;
    overruns = 0;
    ahb_drain();
    @(posedge hclk);
    #(HCLK_DRIVE);
    slot_start = $realtime;

    for (int round = 0; round < rounds; round++) begin
      for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
        while ($realtime > slot_start + HCLK_DRIVE / 2.0) begin
          slot_start += 2.0 * HCLK_HALF * slot;
          overruns++;
        end
        while ($realtime < slot_start - HCLK_DRIVE / 2.0) begin
          @(posedge hclk);
          #(HCLK_DRIVE);
        end
        ahb_aligned = 1'b1;
        ahb_reset_into(make_transfer(1'b1, FINGER_CMD_ADDRESS, FINGER_WRITE, RESPONSE_OKAY), edge_number, cycles, completed,
                       phase);

        // performed once where the request had crossed before the reset
        ahb_read(active_address);
        active = read_data[finger % 32];
        if (active !== (edge_number >= 2)) begin
          outcome = active ? "performed, with its request not yet raised" : "lost";
          fail($sformatf("FINGER_CMD write with hresetn low from hclk edge %0d of its transfer, the first data-phase cycle ending %0d ps before a clk edge, was %s",
                         edge_number, phase, outcome));
        end
        ahb_write(FINGER_CMD_ADDRESS, FINGER_RELEASE);
        ahb_read(active_address);
        if (read_data[finger % 32] !== 1'b0) begin
          fail($sformatf("finger %0d active after its release, so the FINGER_CMD write cut at hclk edge %0d (%0d ps) was performed again",
                         finger, edge_number, phase));
        end

        performed[edge_number] += int'(active);
        longest = $realtime - slot_start > longest ? $realtime - slot_start : longest;
        finished[edge_number] += completed;
        earliest[edge_number] = phase < earliest[edge_number] ? phase : earliest[edge_number];
        latest[edge_number] = phase > latest[edge_number] ? phase : latest[edge_number];
        slot_start += 2.0 * HCLK_HALF * slot;
      end
    end
    $display("srch_tb: the longest write, reset and checks took %0.1f hclk cycles, and %0d took more than a slot of %0d",
             longest / (2.0 * HCLK_HALF), overruns, slot);
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      $display("srch_tb: hresetn at hclk edge %0d of a FINGER_CMD write: %0d of %0d performed, %0d completed first, clk edge %0d to %0d ps after the first data-phase cycle",
               edge_number, performed[edge_number], rounds, finished[edge_number], earliest[edge_number], latest[edge_number]);
    end
  endtask

  // reads with rst_n falling offset clk cycles after the address phase, from offset 0 until a read ends before the fall,
  // each sweep an hclk cycle later than the last against clk; a read ends with ERROR, or OKAY and the expected value
  task automatic core_reset_sweep(input logic [11:0] address, input logic [31:0] expected, input int sweeps, input int cycles);
    int start;
    int offset;
    int errors;
    logic cut;
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      offset = 0;
      errors = 0;
      do begin
        ahb_drain();
        wait_hclk(sweep + 1);
        ahb_start(make_transfer(1'b0, address, 32'h0, RESPONSE_ANY));
        start = clk_cycles;
        cut = 1'b0;
        fork
          begin
            wait_until_cycle(start + offset);
            #(clk_period / 4.0 - CLK_DRIVE);
            if (data_phase_valid) begin
              rst_n = 1'b0;
              irq_enable = 6'd0;
              cut = 1'b1;
              wait_until_cycle(clk_cycles + (cycles < 1 ? 1 : cycles));
              #(clk_period / 4.0 - CLK_DRIVE);
              rst_n = 1'b1;
            end
          end
          ahb_drain();
        join
        if (!read_error && read_data !== expected) begin
          fail($sformatf("read of 0x%03x with rst_n falling %0d clk cycles after its address phase ended OKAY with %08x, expected ERROR or %08x",
                         address, offset, read_data, expected));
        end
        if (!cut && read_error) begin
          fail($sformatf("read of 0x%03x got ERROR, though it ended before rst_n fell", address));
        end
        errors += int'(cut && read_error);
        if (cut) begin
          wait_until_cycle(clk_cycles + SETTLE_CYCLES);
        end
        offset++;
        if (offset > CUT_OFFSET_LIMIT) begin
          fail($sformatf("a read of 0x%03x lasted past %0d clk cycles", address, CUT_OFFSET_LIMIT));
        end
      end while (cut);
      $display("srch_tb: reads of 0x%03x with rst_n falling at clk cycle 0 to %0d of the transfer, low %0d cycles: %0d ERROR, %0d OKAY",
               address, offset - 2, cycles, errors, offset - 1 - errors);
    end
    ahb_aligned = 1'b0;
  endtask

  task automatic print_figures(input int lanes);
    longint hypotheses;
    longint busy;
    longint cycles;
    hypotheses = 0;
    busy = 0;
    for (int slice = 0; slice < 4; slice++) begin
      ahb_read(SLICE_HYP_ADDRESS + 12'(8 * slice));
      hypotheses += longint'(read_data);
      ahb_read(SLICE_BUSY_ADDRESS + 12'(8 * slice));
      busy += longint'(read_data);
    end
    ahb_read(CYCLE_COUNT_ADDRESS);
    cycles = longint'(read_data);
    if (hypotheses == 0) begin
      fail("the slices counted no hypothesis, so there is no throughput figure");
    end
    $display("FIGURE hypothesis_cycles %.2f", real'(busy) / real'(hypotheses));
    $display("FIGURE sustained_hypothesis_cycles %.2f", real'(cycles) / (real'(hypotheses) / 4.0));
    $display("FIGURE lanes %0d", lanes);
  endtask

  // every expectation of an exact count met, while other reports may still arrive
  task automatic wait_exact(input int timeout);
    int start;
    logic met;
    start = clk_cycles;
    do begin
      met = 1'b1;
      for (int entry = 0; entry < expect_count; entry++) begin
        if (expect_memory[entry][199:192] == KIND_EXACT && expect_seen[entry] < int'(expect_memory[entry][15:0])) begin
          met = 1'b0;
        end
      end
      if (!met && clk_cycles - start >= timeout) begin
        fail($sformatf("the reports of an exact count still missing after %0d cycles", timeout));
      end
      if (!met) begin
        @(posedge clk);
        #(CLK_DRIVE);
      end
    end while (!met);
  endtask

  // the window opens once the tracker has reported the given count, with every slice on a job and the samples streaming
  task automatic peak_start(input int positions, input int timeout);
    int start;
    start = clk_cycles;
    while (position_reports < positions) begin
      if (clk_cycles - start >= timeout) begin
        fail($sformatf("%0d tracker position reports after %0d cycles, %0d expected before the peak window", position_reports,
                       timeout, positions));
      end
      @(posedge clk);
      #(CLK_DRIVE);
    end
    ahb_read(STATUS_ADDRESS);
    if ((read_data & STATUS_SLICES_BUSY) != STATUS_SLICES_BUSY) begin
      fail($sformatf("STATUS read %08x at the start of the peak window, so not every slice is on a job", read_data));
    end
    if (!stream_busy) begin
      fail("no sample stream at the start of the peak window");
    end
    ahb_write(COUNTER_CLEAR_ADDRESS, 32'h1);

    peak_start_clock = peak_clock;
    peak_positions = 0;
    peak_position_last = peak_clock;
    peak_position_gap = 0;
    peak_samples = 0;
    peak_sample_last = peak_clock;
    peak_sample_shortest = WATCHDOG_CYCLES;
    peak_sample_longest = 0;
    peak_stalls = 0;
    peak_open = 1'b1;
    $display("FIGURE peak_start_ns %.3f", $realtime);
  endtask

  // the counters run from the clear before the window to each read after it, so they bound the idle cycles inside it
  task automatic peak_end(input int lanes, input int block_end, input int cycles);
    int length;
    int gap;
    int passes;
    int bubbles;
    int hypotheses [4];
    int busy [4];
    int cycles_before [4];
    int cycles_after [4];
    int allowed;
    int reading;
    while (peak_clock < peak_start_clock + cycles) begin
      @(posedge clk);
      #(CLK_DRIVE);
    end
    peak_open = 1'b0;
    $display("FIGURE peak_end_ns %.3f", $realtime);
    length = peak_clock - peak_start_clock;

    // tracker on its block throughout
    gap = peak_clock - peak_position_last > peak_position_gap ? peak_clock - peak_position_last : peak_position_gap;
    if (gap > TRACK_GAP_CYCLES) begin
      fail($sformatf("%0d cycles without a tracker position report in the peak window, at most %0d allowed", gap, TRACK_GAP_CYCLES));
    end
    if (position_reports >= block_end) begin
      fail($sformatf("the tracker's block ended inside the peak window (%0d position reports of %0d)", position_reports, block_end));
    end

    // samples at the stream's own rate, never held off
    if (peak_stalls != 0) begin
      fail($sformatf("smp_ready held off a sample word for %0d cycles in the peak window", peak_stalls));
    end
    if (!stream_busy) begin
      fail("the sample stream ended inside the peak window");
    end
    if (peak_clock - peak_sample_last > peak_sample_longest) begin
      peak_sample_longest = peak_clock - peak_sample_last;
    end
    if (peak_samples < 2 || peak_sample_shortest != stream_gap + 1 || peak_sample_longest > stream_gap + 1) begin
      fail($sformatf("%0d sample words in the peak window %0d to %0d cycles apart, one every %0d expected", peak_samples,
                     peak_sample_shortest, peak_sample_longest, stream_gap + 1));
    end

    // every slice on a job but for the lane fill of each pass of four jobs (lanes - 1 cycles) and the bubbles, and a
    // hypothesis finished every 256 / lanes job-busy cycles, within one symbol
    for (int slice = 0; slice < 4; slice++) begin
      ahb_read(CYCLE_COUNT_ADDRESS);
      cycles_before[slice] = int'(read_data);
      ahb_read(SLICE_HYP_ADDRESS + 12'(8 * slice));
      hypotheses[slice] = int'(read_data);
      ahb_read(SLICE_BUSY_ADDRESS + 12'(8 * slice));
      busy[slice] = int'(read_data);
      ahb_read(CYCLE_COUNT_ADDRESS);
      cycles_after[slice] = int'(read_data);
    end
    ahb_read(PASS_COUNT_ADDRESS);
    passes = int'(read_data);
    ahb_read(BUBBLE_COUNT_ADDRESS);
    bubbles = int'(read_data);
    for (int slice = 0; slice < 4; slice++) begin
      reading = cycles_after[slice] - cycles_before[slice];
      allowed = (passes + 1) * (lanes - 1) + bubbles + reading;
      if (cycles_after[slice] - busy[slice] > allowed) begin
        fail($sformatf("slice %0d was on a job for %0d of %0d cycles, at most %0d idle allowed for %0d passes and %0d bubbles", slice,
                       busy[slice], cycles_after[slice], allowed, passes, bubbles));
      end
      if (hypotheses[slice] * (SYMBOL_CYCLES / lanes) < busy[slice] - SYMBOL_CYCLES - bubbles - reading) begin
        fail($sformatf("slice %0d finished %0d hypotheses in %0d job-busy cycles, one every %0d cycles expected", slice,
                       hypotheses[slice], busy[slice], SYMBOL_CYCLES / lanes));
      end
      $display("srch_tb: peak window, slice %0d: %0d job-busy cycles of %0d, %0d hypotheses", slice, busy[slice], cycles_after[slice],
               hypotheses[slice]);
    end
    $display("srch_tb: peak window of %0d cycles: %0d passes, %0d bubbles, %0d tracker reports at most %0d cycles apart, %0d samples",
             length, passes, bubbles, peak_positions, gap, peak_samples);
  endtask

  // the wake_irq run, which has no case program
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    ahb_start(make_transfer(1'b1, address, wdata, RESPONSE_OKAY));
    ahb_drain();
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string when);
    ahb_read(address);
    if (read_data !== expected) begin
      fail($sformatf("0x%03x read %08x %s, expected %08x", address, read_data, when, expected));
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_aligned = 1'b1;
  endtask

  task automatic expect_irq(input logic level, input string when);
    wait_hclk(IRQ_SETTLE_CYCLES);
    if (irq !== level) begin
      fail($sformatf("irq %b %0d hclk cycles %s", irq, IRQ_SETTLE_CYCLES, when));
    end
  endtask

  // pm_sleep_ack must take the level at exactly the given edge, counted from edge 0 at cycle first
  task automatic expect_ack(input logic level, input int first, input int edges, input string from);
    int seen;
    while (pm_sleep_ack !== level || (level ? ack_rise_cycle : ack_fall_cycle) <= first) begin
      if (clk_cycles > first + edges + ACK_WAIT_CYCLES) begin
        fail($sformatf("pm_sleep_ack not %b by edge %0d counted from %s", level, edges + ACK_WAIT_CYCLES, from));
      end
      @(posedge clk);
      #(CLK_DRIVE);
    end
    seen = (level ? ack_rise_cycle : ack_fall_cycle) - first;
    if (seen != edges) begin
      fail($sformatf("pm_sleep_ack %s at edge %0d counted from %s, expected edge %0d", level ? "rose" : "fell", seen, from, edges));
    end
    ahb_aligned = 1'b0;
  endtask

  // with nothing in flight, pm_sleep_ack rises at edge 6
  task automatic sleep_slices();
    int first;
    ahb_drain();
    wait_until_cycle(clk_cycles + 1);
    pm_sleep_req = 1'b1;
    first = clk_cycles + 1;
    expect_ack(1'b1, first, DRAIN_EDGES, "the rise of pm_sleep_req");
  endtask

  task automatic wake_slices();
    int first;
    ahb_drain();
    wait_until_cycle(clk_cycles + 1);
    pm_sleep_req = 1'b0;
    first = clk_cycles + 1;
    expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
  endtask

  // bit 5 is set with pm_sleep_ack falling, the level rises at the next edge, and irq follows through its synchroniser
  task automatic expect_irq_after_wake(input realtime quiet_from);
    realtime level_time;
    level_time = ack_fall_time + clk_period;
    while ($realtime < level_time) begin
      @(posedge hclk);
    end
    wait_hclk(IRQ_SETTLE_CYCLES);
    if (irq !== 1'b1) begin
      fail($sformatf("irq low %0d hclk cycles after the interrupt level rose with IRQ_STATUS bit 5", IRQ_SETTLE_CYCLES));
    end
    if (irq_rise_time <= quiet_from || irq_rise_time < level_time) begin
      fail($sformatf("irq rose at %0.3f ns, before the edge after IRQ_STATUS bit 5 was set (%0.3f ns)", irq_rise_time,
                     level_time));
    end
  endtask

  task automatic core_reset_alone(input int cycles);
    ahb_drain();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    irq_enable = 6'd0;
    wait_until_cycle(clk_cycles + cycles);
    #(clk_period / 4.0 - CLK_DRIVE);
    rst_n = 1'b1;
    wait_until_cycle(clk_cycles + SETTLE_CYCLES);
    ahb_aligned = 1'b0;
  endtask

  // clk and hclk stand in the same phase every phase_cycles clk cycles, so a transfer started at the same point of
  // that grid is performed at the same clk edge
  function automatic int grid_after(input int cycle);
    return (cycle / phase_cycles + 1) * phase_cycles;
  endfunction

  task automatic find_phase_cycles();
    int period_ps;
    int a;
    int b;
    int remainder;
    period_ps = int'(clk_period * 1000.0);
    a = period_ps;
    b = HCLK_PERIOD_PS;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    phase_cycles = HCLK_PERIOD_PS / a;
    if (phase_cycles > PHASE_LIMIT) begin
      fail($sformatf("clk (%0d ps) and hclk come back into phase only every %0d clk cycles", period_ps, phase_cycles));
    end
  endtask

  // one transfer at a fixed point of the grid, the slices woken (or the core released) shift cycles ahead of it;
  // the slices start asleep with bit 5 clear, or set for a write
  task automatic probe(input logic after_reset, input int shift, input logic write, input logic [11:0] address,
                       input logic [31:0] wdata, output logic [31:0] data);
    int start;
    int first;
    sleep_slices();
    if (write) begin
      wake_slices();
      sleep_slices();
      check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep before a probe");
    end else begin
      ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
      check_read(IRQ_STATUS_ADDRESS, 32'h0, "asleep before a probe");
    end
    if (after_reset) begin
      wake_slices();
    end

    start = grid_after(clk_cycles + PROBE_LEAD);
    if (after_reset) begin
      wait_until_cycle(start + PROBE_EVENT - shift - PROBE_RESET_CYCLES);
      #(clk_period / 4.0 - CLK_DRIVE);
      rst_n = 1'b0;
      irq_enable = 6'd0;
      wait_until_cycle(start + PROBE_EVENT - shift);
      #(clk_period / 4.0 - CLK_DRIVE);
      rst_n = 1'b1;
      first = clk_cycles;
      wait_until_cycle(start + PROBE_EVENT + PROBE_RESET_ACCESS);
    end else begin
      wait_until_cycle(start + PROBE_EVENT - shift);
      pm_sleep_req = 1'b0;
      first = clk_cycles + 1;
      wait_until_cycle(start + PROBE_EVENT + PROBE_ACCESS);
    end
    ahb_aligned = 1'b0;
    ahb_start(make_transfer(write, address, wdata, RESPONSE_OKAY));
    ahb_drain();
    data = read_data;
    if (after_reset) begin
      expect_ack(1'b0, first, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
    end else begin
      expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
    end
  endtask

  // a read performed in the cycle that ends at the edge of the set sees STATUS bit 1 high and pm_sleep_ack still
  // high, one a cycle earlier sees STATUS bit 1 low, and one a cycle later pm_sleep_ack low and bit 5 set
  task automatic judge_probes(input string what, input int edge_number, output int at_edge);
    logic on;
    logic ack;
    int stage;
    logic [31:0] expected;
    at_edge = -1;
    stage = 0;
    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
      on = (probe_status[shift] & STATUS_SLICES_ON) != 0;
      ack = (probe_status[shift] & STATUS_SLEEP_ACK) != 0;
      $display("srch_tb: %s probe %0d: STATUS bits 2:1 %b%b, IRQ_STATUS %02x", what, shift, ack, on, probe_pending[shift]);
      if (!on && !ack || !ack && stage < 1 || !on && stage > 0 || on && ack && stage > 1) begin
        fail($sformatf("%s probe %0d: STATUS bits 2:1 read %b%b, out of the order 10, 11 (edge %0d), 01", what, shift, ack, on,
                       edge_number));
      end
      if (on && ack) begin
        at_edge = shift;
        stage = 1;
      end else if (on) begin
        stage = 2;
      end
    end
    if (at_edge < 1 || at_edge > PROBE_SHIFTS - 3) begin
      fail($sformatf("%s probes: no read in the cycle ending at edge %0d with two later ones", what, edge_number));
    end

    // each probe a cycle later than the one before
    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
      expected = shift > at_edge ? SLICES_ON : 32'h0;
      if (probe_pending[shift] !== expected) begin
        fail($sformatf("IRQ_STATUS read %08x in the cycle ending at edge %0d of the %s, expected %08x", probe_pending[shift],
                       edge_number + shift - at_edge, what, expected));
      end
    end
  endtask

  task automatic run_wake_irq();
    logic [31:0] data;
    int at_edge;
    int offset;
    int first;
    int start;
    int falls;
    realtime quiet_from;

    find_phase_cycles();
    for (int index = 0; index < TRAFFIC_WORDS; index++) begin
      sample_memory[index] = {4'h0, 32'(index) * 32'h9e37_79b9, 32'(index) ^ 32'h5a5a_0f0f};
    end
    sample_count = TRAFFIC_WORDS;

    // the first wake after the core reset sets bit 5 alone, and with no enable irq stays low
    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the first wake");
    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after the core reset");

    // the other enables leave irq low, and bit 5's raises it
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h1f);
    quiet_from = $realtime;
    wait_hclk(2 * IRQ_SETTLE_CYCLES);
    if (irq !== 1'b0 || irq_rise_time > quiet_from) begin
      fail("irq rose with IRQ_STATUS bit 5 set and IRQ_ENABLE bit 5 clear");
    end
    ahb_write(IRQ_ENABLE_ADDRESS, 32'hffff_ffff);
    expect_irq(1'b1, "after IRQ_ENABLE bit 5 was set with IRQ_STATUS bit 5 set");
    check_read(IRQ_ENABLE_ADDRESS, 32'h3f, "after a write of all ones");

    // write one to clear
    falls = irq_falls;
    ahb_write(IRQ_STATUS_ADDRESS, ~SLICES_ON);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a write of ones to every bit but 5");
    if (irq_falls != falls || irq !== 1'b1) begin
      fail("irq fell after a write of ones to every IRQ_STATUS bit but 5");
    end
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a write of one to bit 5");
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a second write of one to bit 5");
    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);

    // a sleep leaves the bit clear, and the wake sets it at edge 21
    quiet_from = $realtime;
    sleep_slices();
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "with the slices asleep");
    wake_slices();
    expect_irq_after_wake(quiet_from);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake");

    // a sleep request with the bit pending leaves it set, and irq high throughout
    falls = irq_falls;
    sleep_slices();
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep, with bit 5 set before the sleep request");
    wake_slices();
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake with bit 5 pending");
    if (irq_falls != falls || irq !== 1'b1) begin
      fail("irq fell across a sleep and wake with IRQ_STATUS bit 5 pending");
    end

    // a sleep request during the wake lets it finish and set the bit at edge 21, and the slices sleep again at edge 25
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
    sleep_slices();
    quiet_from = $realtime;
    wait_until_cycle(clk_cycles + 1);
    pm_sleep_req = 1'b0;
    first = clk_cycles + 1;
    wait_until_cycle(first + 10);
    pm_sleep_req = 1'b1;
    expect_ack(1'b0, first, WAKE_EDGES, "the fall of pm_sleep_req");
    expect_ack(1'b1, first, BOUNCE_EDGES, "the fall of pm_sleep_req");
    expect_irq_after_wake(quiet_from);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "asleep after a sleep request during the wake");

    // a request that falls during the drain lets the sleep finish at edge 6, and the wake after it sets the bit at
    // edge 26
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
    wake_slices();
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a wake");
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    expect_irq(1'b0, "after IRQ_STATUS bit 5 was cleared");
    quiet_from = $realtime;
    wait_until_cycle(clk_cycles + 1);
    pm_sleep_req = 1'b1;
    first = clk_cycles + 1;
    wait_until_cycle(first + 1);
    pm_sleep_req = 1'b0;
    expect_ack(1'b1, first, DRAIN_EDGES, "the rise of pm_sleep_req");
    expect_ack(1'b0, first, DRAIN_WAKE_EDGES, "the rise of pm_sleep_req");
    expect_irq_after_wake(quiet_from);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a request that fell during the drain");

    // an AHB reset alone keeps bit 5 and its enable, and irq comes back once its synchroniser has refilled; the first
    // transfer goes in the first cycle after the reset
    falls = irq_falls;
    ahb_aligned = 1'b0;
    ahb_reset(4);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "in the first cycle after an AHB reset");
    check_read(IRQ_ENABLE_ADDRESS, SLICES_ON, "after an AHB reset");
    expect_irq(1'b1, "after an AHB reset with IRQ_STATUS bit 5 set and enabled");
    if (irq_falls == falls) begin
      fail("irq stayed high through an AHB reset");
    end

    // a core reset alone in mid-traffic clears the bit and its enable, and the wake after it sets the bit at the
    // 24th clk edge after rst_n rises; the first transfer after the reset enables it again
    stream_samples(TRAFFIC_WORDS / 4, TRAFFIC_GAP);
    wait_until_cycle(clk_cycles + 200);
    falls = irq_falls;
    quiet_from = $realtime;
    core_reset(PROBE_RESET_CYCLES, 1'b1, IRQ_ENABLE_ADDRESS, SLICES_ON);
    if (irq_falls == falls) begin
      fail("irq stayed high through a core reset");
    end
    if (ack_rise_cycle != reset_fall_cycle + 1) begin
      fail($sformatf("pm_sleep_ack rose %0d clk edges after rst_n fell, expected 1", ack_rise_cycle - reset_fall_cycle));
    end
    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
    if (read_error) begin
      check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after a core reset and a refused write");
    end else begin
      irq_enable = SLICES_ON[5:0];
      check_read(IRQ_ENABLE_ADDRESS, SLICES_ON, "after a core reset and a write in its first cycle");
      expect_irq_after_wake(quiet_from);
    end
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the wake that follows a core reset");

    // a core reset alone with the slices asleep and the bit pending clears it, and nothing sets it until the wake
    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);
    expect_irq(1'b1, "with IRQ_STATUS bit 5 set and enabled");
    sleep_slices();
    falls = irq_falls;
    core_reset_alone(PROBE_RESET_CYCLES);
    if (irq_falls == falls || irq !== 1'b0) begin
      fail("irq stayed high through a core reset with the slices asleep");
    end
    if (pm_sleep_ack !== 1'b1 || ack_fall_cycle > reset_fall_cycle) begin
      fail("the slices woke after a core reset with pm_sleep_req high");
    end
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "after a core reset with the slices asleep");
    check_read(IRQ_ENABLE_ADDRESS, 32'h0, "after a core reset with the slices asleep");
    ahb_write(IRQ_ENABLE_ADDRESS, SLICES_ON);
    quiet_from = $realtime;
    wait_hclk(2 * IRQ_SETTLE_CYCLES);
    check_read(IRQ_STATUS_ADDRESS, 32'h0, "asleep after a core reset");
    if (irq_rise_time > quiet_from) begin
      fail("irq rose with the slices asleep after a core reset");
    end
    wake_slices();
    expect_irq_after_wake(quiet_from);
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after the wake that follows a core reset");

    // a core reset in the middle of a wake: the slices wake again at the 24th clk edge after rst_n rises
    ahb_write(IRQ_STATUS_ADDRESS, SLICES_ON);
    sleep_slices();
    wait_until_cycle(clk_cycles + 1);
    pm_sleep_req = 1'b0;
    wait_until_cycle(clk_cycles + 10);
    core_reset_alone(PROBE_RESET_CYCLES);
    expect_ack(1'b0, reset_rise_cycle, RESET_WAKE_EDGES, "the last clk edge before rst_n rose");
    check_read(IRQ_STATUS_ADDRESS, SLICES_ON, "after a core reset during a wake");

    // the exact edge of the set, a wake's and the first after a core reset in mid-traffic, each read twice at one
    // point of the grid, for STATUS and for IRQ_STATUS
    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
      probe(1'b0, shift, 1'b0, STATUS_ADDRESS, 32'h0, data);
      probe_status[shift] = data;
      probe(1'b0, shift, 1'b0, IRQ_STATUS_ADDRESS, 32'h0, data);
      probe_pending[shift] = data;
    end
    judge_probes("wake", WAKE_EDGES, at_edge);

    stream_samples(TRAFFIC_WORDS / 2, 2 * PROBE_SHIFTS * phase_cycles / (TRAFFIC_WORDS / 2));
    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
      probe(1'b1, shift, 1'b0, STATUS_ADDRESS, 32'h0, data);
      probe_status[shift] = data;
      probe(1'b1, shift, 1'b0, IRQ_STATUS_ADDRESS, 32'h0, data);
      probe_pending[shift] = data;
    end
    judge_probes("first wake after a core reset", RESET_WAKE_EDGES, offset);

    // a write is placed on the grid as a read is, give or take the offset that COUNTER_CLEAR and CYCLE_COUNT show,
    // since after a clear in the cycle ending at edge E, CYCLE_COUNT reads F - 1 - E in the cycle ending at edge F
    ahb_drain();
    start = grid_after(clk_cycles + PROBE_LEAD);
    wait_until_cycle(start + PROBE_EVENT + PROBE_ACCESS);
    ahb_aligned = 1'b0;
    ahb_write(COUNTER_CLEAR_ADDRESS, 32'h1);
    wait_until_cycle(start + phase_cycles + PROBE_EVENT + PROBE_ACCESS);
    ahb_aligned = 1'b0;
    ahb_read(CYCLE_COUNT_ADDRESS);
    offset = phase_cycles - 1 - int'(read_data);
    $display("srch_tb: a write is performed %0d clk cycles after a read started at the same point", offset);
    if (offset < -PROBE_SHIFTS || offset > PROBE_SHIFTS) begin
      fail($sformatf("a write is performed %0d clk cycles after a read started at the same point", offset));
    end

    // a write of one to bit 5 in the cycle ending at edge 20 or 21 of a wake loses to the set, and at 22 or 23 clears
    for (int step = -1; step <= 2; step++) begin
      probe(1'b0, at_edge + step - offset, 1'b1, IRQ_STATUS_ADDRESS, SLICES_ON, data);
      wait_until_cycle(clk_cycles + SETTLE_CYCLES);
      ahb_aligned = 1'b0;
      check_read(IRQ_STATUS_ADDRESS, step <= 0 ? SLICES_ON : 32'h0,
                 $sformatf("after a write of one to bit 5 in the cycle ending at edge %0d of a wake", WAKE_EDGES + step));
    end

    $display("srch_tb: wake_irq done at clk cycle %0d", clk_cycles);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_program();
    logic [7:0] opcode;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    transfer_t transfer;
    int start;
    for (pc = program_start; pc < command_count; pc++) begin
      opcode = program_memory[pc][95:88];
      a = program_memory[pc][87:64];
      b = program_memory[pc][63:32];
      c = program_memory[pc][31:0];

      // bus transfers run back to back, and any other step waits for the bus to finish
      if (opcode != OP_WRITE && opcode != OP_READ && opcode != OP_ERROR && opcode != OP_POLL && opcode != OP_FIGURES
          && opcode != OP_AHB_RESET) begin
        ahb_drain();
        ahb_aligned = 1'b0;
      end

      case (opcode)
        OP_WRITE: begin
          ahb_start(make_transfer(1'b1, a[11:0], c, RESPONSE_OKAY));
        end
        OP_READ: begin
          transfer = make_transfer(1'b0, a[11:0], 32'h0, RESPONSE_OKAY);
          transfer.check = 1'b1;
          transfer.expected = c;
          transfer.mask = b;
          ahb_start(transfer);
        end
        OP_SEND: begin
          stream_samples(int'(a), int'(b));
          do begin
            @(posedge clk);
            #(CLK_DRIVE);
          end while (stream_request || stream_busy);
        end
        OP_WAIT: begin
          wait_until_cycle(clk_cycles + int'(c));
        end
        OP_REPORTS: begin
          start = clk_cycles;
          while (reports_received < int'(a)) begin
            if (clk_cycles - start >= int'(c)) begin
              fail($sformatf("%0d reports after %0d cycles, %0d expected", reports_received, c, a));
            end
            @(posedge clk);
            #(CLK_DRIVE);
          end
        end
        OP_CORE_RESET: begin
          core_reset(int'(c), 1'b0, 12'h0, 32'h0);
        end
        OP_AHB_RESET: begin
          ahb_reset(int'(c));
        end
        OP_SLEEP_REQ: begin
          pm_sleep_req = c[0];
        end
        OP_VDDS_OK: begin
          pm_vdds_ok = c[0];
        end
        OP_SLEEP_ACK: begin
          start = clk_cycles;
          while (pm_sleep_ack !== c[0]) begin
            if (clk_cycles - start >= int'(b)) begin
              fail($sformatf("pm_sleep_ack not %b after %0d cycles", c[0], b));
            end
            @(posedge clk);
            #(CLK_DRIVE);
          end
        end
        OP_READY: begin
          if (a > 24'd2) begin
            fail($sformatf("unknown rpt_ready pattern %0d", a));
          end
          ready_mode = a[1:0];
          ready_period = int'(c);
        end
        OP_STREAM: begin
          stream_samples(int'(a), int'(b));
        end
        OP_POLL: begin
          start = clk_cycles;
          ahb_read(a[11:0]);
          while ((read_data & b) != c) begin
            if (clk_cycles - start >= POLL_CYCLES) begin
              fail($sformatf("0x%03x read %08x for %0d cycles, waiting for %08x under mask %08x", a[11:0], read_data, POLL_CYCLES, c, b));
            end
            ahb_read(a[11:0]);
          end
        end
        OP_FIGURES: begin
          print_figures(int'(a));
        end
        OP_ERROR: begin
          transfer = make_transfer(c[0], a[11:0], b, RESPONSE_ERROR);
          transfer.size = c[6:4];
          ahb_start(transfer);
        end
        OP_RESET_WRITE: begin
          core_reset(int'(c), 1'b1, a[11:0], b);
        end
        OP_AHB_RESET_CUT: begin
          ahb_reset_cut(c[0], a[11:0], b, int'(c[15:8]), int'(c[23:16]));
        end
        OP_AHB_RESET_SWEEP: begin
          ahb_reset_sweep(int'(a[6:0]), int'(b), int'(c[7:0]), int'(c[15:8]), int'(c[31:16]));
        end
        OP_CORE_RESET_SWEEP: begin
          core_reset_sweep(a[11:0], c, int'(b[31:16]), int'(b[15:0]));
        end
        OP_RESET_CUT: begin
          ahb_start(make_transfer(1'b0, a[11:0], 32'h0, RESPONSE_ERROR));
          repeat (int'(b)) @(posedge hclk);
          core_reset(int'(c), 1'b0, 12'h0, 32'h0);
        end
        OP_SPAN_START: begin
          if (a >= 24'(SPANS)) begin
            fail($sformatf("span %0d beyond the %0d the bench keeps", a, SPANS));
          end
          span_start[a] = clk_cycles;
        end
        OP_SPAN_STOP: begin
          if (a >= 24'(SPANS)) begin
            fail($sformatf("span %0d beyond the %0d the bench keeps", a, SPANS));
          end
          span_length[a] = clk_cycles - span_start[a];
        end
        OP_SPAN_CHECK: begin
          check_span(int'(a[7:0]), int'(a[15:8]), a[16], int'(signed'(b)), int'(signed'(c)));
        end
        OP_PASS_WATCH: begin
          watch_passes(a[7:0], int'(b), int'(c[31:16]), int'(c[15:0]));
        end
        OP_PASS_GAPS: begin
          check_pass_gaps(int'(a), int'(b), int'(c));
        end
        OP_PEAK_START: begin
          peak_start(int'(a), int'(c));
        end
        OP_PEAK_END: begin
          peak_end(int'(a), int'(b), int'(c));
        end
        OP_EXACT_REPORTS: begin
          wait_exact(int'(c));
        end
        OP_BASE_END: begin
          $display("FIGURE base_end_ns %.3f", $realtime);
        end
        OP_END: begin
          ahb_drain();
          check_expectations();
          $display("srch_tb: %0d reports received, %0d sample words sent", reports_received, samples_sent);
          if (!failed) begin
            $display("BENCH PASS");
          end
          $finish;
          return;
        end
        default: begin
          fail($sformatf("unknown command %02x", opcode));
        end
      endcase
    end
  endtask

  initial begin
    failed = 1'b0;
    pc = 0;
    program_start = 0;
    test_name = "";
    clk_cycles = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_acted = 1'b0;
    core_quiet = 1'b1;
    reports_received = 0;
    report_waiting = 1'b0;
    report_held = '0;
    ready_count = 0;
    next_ready = 1'b1;
    sample_next = 0;
    samples_sent = 0;
    stream_left = 0;
    stream_gap = 0;
    gap_left = 0;
    stall_cycles = 0;
    next_valid = 1'b0;
    stream_busy = 1'b0;
    stream_request = 1'b0;
    stream_request_words = 0;
    stream_request_gap = 0;
    peak_clock = 0;
    peak_open = 1'b0;
    peak_start_clock = 0;
    position_reports = 0;
    peak_positions = 0;
    peak_position_last = 0;
    peak_position_gap = 0;
    peak_samples = 0;
    peak_sample_last = 0;
    peak_sample_shortest = 0;
    peak_sample_longest = 0;
    peak_stalls = 0;
    ready_mode = 2'd0;
    ready_period = 0;
    data_phase = '0;
    data_phase_valid = 1'b0;
    ahb_aligned = 1'b0;
    bus_ready = 1'b1;
    bus_error = 1'b0;
    bus_rdata = '0;
    read_data = '0;
    read_error = 1'b0;
    ahb_reset_acted = 1'b0;
    ahb_data_active = 1'b0;
    ahb_error_first = 1'b0;
    irq_enable = 6'd0;
    irq_quiet_cycles = 0;
    ack_seen = 1'b1;
    ack_fall_cycle = -1;
    ack_rise_cycle = -1;
    ack_fall_time = 0.0;
    reset_fall_cycle = -1;
    reset_rise_cycle = -1;
    irq_seen = 1'b0;
    irq_falls = 0;
    irq_rise_time = 0.0;
    phase_cycles = 0;

    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_data = '0;
    rpt_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    pm_sleep_req = 1'b0;
    pm_vdds_ok = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (test_name != "wake_irq") begin
      load_case();
      apply_head();
    end
    $display("srch_tb: test %s, %0d commands, %0d sample words, %0d report expectations", test_name, command_count, sample_count,
             expect_count);

    // both resets from the start, the bus released on an hclk edge
    repeat (8) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    wait_until_cycle(FIRST_RESET_CYCLES);
    #(clk_period / 4.0 - CLK_DRIVE);
    rst_n = 1'b1;
    wait_until_cycle(FIRST_RESET_CYCLES + SETTLE_CYCLES);

    if (test_name == "wake_irq") begin
      run_wake_irq();
    end else begin
      run_program();
    end
  end

endmodule

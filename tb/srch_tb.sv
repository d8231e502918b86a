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
  localparam logic [7:0] OP_END = 8'hff;

  localparam logic [7:0] KIND_EXACT = 8'h01;
  localparam logic [7:0] KIND_RANGE = 8'h03;
  localparam logic [7:0] KIND_AT_LEAST = 8'h04;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] SLICE_HYP_ADDRESS = 12'h080;
  localparam logic [11:0] SLICE_BUSY_ADDRESS = 12'h084;
  localparam logic [11:0] CYCLE_COUNT_ADDRESS = 12'h0b0;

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
  logic [4:0] irq_enable;
  int irq_quiet_cycles;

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
    if (irq_enable != 5'd0) begin
      irq_quiet_cycles = 0;
    end else if (irq_quiet_cycles < IRQ_SETTLE_CYCLES) begin
      irq_quiet_cycles++;
    end else if (ahb_reset_acted && hresetn && irq !== 1'b0) begin
      fail("irq high with every interrupt disabled");
    end
  end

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
      if (!bus_error && !data_phase.write && data_phase.address == IRQ_STATUS_ADDRESS && (bus_rdata[4:0] & irq_enable) != 5'd0
          && irq !== 1'b1) begin
        fail($sformatf("irq low while IRQ_STATUS reads %02x with %02x enabled", bus_rdata[4:0], irq_enable));
      end
      if (!bus_error && data_phase.write && data_phase.address == IRQ_ENABLE_ADDRESS) begin
        irq_enable = data_phase.wdata[4:0];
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
    irq_enable = 5'd0;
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
        OP_RESET_CUT: begin
          ahb_start(make_transfer(1'b0, a[11:0], 32'h0, RESPONSE_ERROR));
          repeat (int'(b)) @(posedge hclk);
          core_reset(int'(c), 1'b0, 12'h0, 32'h0);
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
    irq_enable = 5'd0;
    irq_quiet_cycles = 0;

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
    load_case();
    apply_head();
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

    run_program();
  end

endmodule

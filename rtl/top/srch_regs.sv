module srch_regs (
  input  logic clk,
  input  logic rst_n,

  input  logic bus_req,
  input  logic [9:0] bus_addr,
  input  logic bus_write,
  input  logic [31:0] bus_wdata,
  output logic bus_ack,
  output logic [31:0] bus_rdata,
  output logic core_ready,
  output logic irq_level,

  output logic search_enable,
  output logic track_enable,
  output logic [41:0] lc_next,
  output logic lc_arm,
  output logic request_valid,
  output logic request_carrier,
  output logic [6:0] request_user,
  output logic [27:0] threshold [4],
  output logic [23:0] lock_threshold,

  output logic user_cmd_valid,
  output logic user_cmd_write,
  output logic [6:0] user_cmd_index,
  output logic [63:0] user_cmd_wdata,
  input  logic user_cmd_done,
  input  logic [63:0] user_cmd_rdata,

  output logic fcmd_valid,
  output logic [1:0] fcmd_op,
  output logic [6:0] fcmd_index,
  output logic [63:0] fcmd_wdata,
  input  logic fcmd_done,
  input  logic [63:0] fcmd_rdata,
  input  logic [127:0] active,

  output logic inject_arm,
  output logic [5:0] inject_first,
  output logic [5:0] inject_second,
  output logic inject_second_enable,
  output logic inject_carrier,
  input  logic inject_done,

  input  logic time_valid,
  input  logic slices_on,
  input  logic sleep_ack,
  input  logic [3:0] slice_busy,
  input  logic [3:0] slice_hyp,
  input  logic [1:0] queue_nonempty,
  input  logic dispatch_idle,
  input  logic [16:0] chip_count,

  input  logic search_done,
  input  logic [1:0] ecc_single,
  input  logic [1:0] ecc_double,
  input  logic request_overflow,
  input  logic finger_lost,
  input  logic block_skipped,
  input  logic pass_started,
  input  logic bubble
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] LC_NEXT_LO = 12'h014;
  localparam logic [11:0] LC_NEXT_HI = 12'h018;
  localparam logic [11:0] SRCH_REQ = 12'h01c;
  localparam logic [11:0] THR0 = 12'h020;
  localparam logic [11:0] THR3 = 12'h02c;
  localparam logic [11:0] TRK_LOCK = 12'h030;
  localparam logic [11:0] USER_IDX = 12'h034;
  localparam logic [11:0] USER_LO = 12'h038;
  localparam logic [11:0] USER_HI = 12'h03c;
  localparam logic [11:0] USER_CMD = 12'h040;
  localparam logic [11:0] FINGER_IDX = 12'h044;
  localparam logic [11:0] FINGER_LO = 12'h048;
  localparam logic [11:0] FINGER_HI = 12'h04c;
  localparam logic [11:0] FINGER_CMD = 12'h050;
  localparam logic [11:0] ACTIVE0 = 12'h054;
  localparam logic [11:0] ACTIVE3 = 12'h060;
  localparam logic [11:0] ECC_SINGLE = 12'h064;
  localparam logic [11:0] ECC_DOUBLE = 12'h068;
  localparam logic [11:0] ECC_INJECT = 12'h06c;
  localparam logic [11:0] CHIP_COUNT = 12'h070;
  localparam logic [11:0] SLICE_FIRST = 12'h080;
  localparam logic [11:0] SLICE_LAST = 12'h09c;
  localparam logic [11:0] PASS_COUNT = 12'h0a0;
  localparam logic [11:0] CYCLE_COUNT = 12'h0b0;
  localparam logic [11:0] COUNTER_CLEAR = 12'h0b4;
  localparam logic [31:0] ID_VALUE = 32'h5352_4348;

  // counter numbers: ECC_SINGLE, ECC_DOUBLE, SLICE_HYP and SLICE_BUSY by slice, then PASS_COUNT to CYCLE_COUNT
  localparam int COUNTERS = 15;
  localparam int SLICE_COUNTER = 2;
  localparam int PASS_COUNTER = 10;

  // request from the hclk side; it reads high until the synchroniser has filled, so a request
  // left high across a core reset is not taken again
  logic request;

  srch_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bus_req),
    .q(request)
  );

  logic [11:0] offset;
  logic access;
  logic write;
  logic command_wait;
  logic finger_wait;

  assign offset = {bus_addr, 2'b00};
  assign access = request && core_ready && !bus_ack && !command_wait;
  assign write = access && bus_write;

  // registers
  logic [1:0] control;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [6:0] user_index;
  logic [31:0] user_low;
  logic [31:0] user_high;
  logic [6:0] finger_index;
  logic [31:0] finger_low;
  logic [31:0] finger_high;
  logic [31:0] counter [COUNTERS];
  logic [1:0] counter_step [COUNTERS];
  logic [5:0] irq_events;
  logic clear;
  // STATUS bit 1 as it stood a cycle earlier: its rise sets IRQ_STATUS bit 5 (from release 1.2)
  logic slices_on_last;

  assign search_enable = control[0];
  assign track_enable = control[1];
  assign user_cmd_index = user_index;
  assign user_cmd_wdata = {user_high, user_low};
  assign fcmd_index = finger_index;
  assign fcmd_wdata = {finger_high, finger_low};

  assign irq_events = {slices_on && !slices_on_last, finger_lost, request_overflow, |ecc_double, |ecc_single,
    search_done};
  assign clear = write && offset == COUNTER_CLEAR && bus_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      bus_ack <= 1'b0;
      command_wait <= 1'b0;
      finger_wait <= 1'b0;
      control <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
      slices_on_last <= 1'b0;
      lc_next <= '0;
      lc_arm <= 1'b0;
      request_valid <= 1'b0;
      request_carrier <= 1'b0;
      request_user <= '0;
      for (int i = 0; i < 4; i++) begin
        threshold[i] <= '0;
      end
      lock_threshold <= '0;
      user_index <= '0;
      user_low <= '0;
      user_high <= '0;
      user_cmd_valid <= 1'b0;
      user_cmd_write <= 1'b0;
      finger_index <= '0;
      finger_low <= '0;
      finger_high <= '0;
      fcmd_valid <= 1'b0;
      fcmd_op <= '0;
      inject_arm <= 1'b0;
      inject_first <= '0;
      inject_second <= '0;
      inject_second_enable <= 1'b0;
      inject_carrier <= 1'b0;
    end else begin
      lc_arm <= 1'b0;
      request_valid <= 1'b0;
      user_cmd_valid <= 1'b0;
      fcmd_valid <= 1'b0;

      // the clk side takes no request until it has seen the request low after its reset
      if (!request) begin
        core_ready <= 1'b1;
      end

      if (bus_ack && !request) begin
        bus_ack <= 1'b0;
      end else if (access && !(write && (offset == USER_CMD || offset == FINGER_CMD))) begin
        bus_ack <= 1'b1;
      end

      slices_on_last <= slices_on;
      irq_status <= (irq_status & ~((write && offset == IRQ_STATUS) ? bus_wdata[5:0] : 6'd0)) | irq_events;
      irq_level <= |(irq_status & irq_enable);

      if (inject_done) begin
        inject_arm <= 1'b0;
      end

      if (write) begin
        case (offset)
          CTRL: control <= bus_wdata[1:0];
          IRQ_ENABLE: irq_enable <= bus_wdata[5:0];
          LC_NEXT_LO: lc_next[31:0] <= bus_wdata;
          LC_NEXT_HI: begin
            lc_next[41:32] <= bus_wdata[9:0];
            lc_arm <= 1'b1;
          end
          SRCH_REQ: begin
            request_valid <= 1'b1;
            request_carrier <= bus_wdata[8];
            request_user <= bus_wdata[6:0];
          end
          TRK_LOCK: lock_threshold <= bus_wdata[23:0];
          USER_IDX: user_index <= bus_wdata[6:0];
          USER_LO: user_low <= bus_wdata;
          USER_HI: user_high <= bus_wdata;
          USER_CMD: begin
            if (bus_wdata[1:0] != 2'd0) begin
              user_cmd_valid <= 1'b1;
              user_cmd_write <= bus_wdata[0];
              command_wait <= 1'b1;
            end else begin
              bus_ack <= 1'b1;
            end
          end
          FINGER_IDX: finger_index <= bus_wdata[6:0];
          FINGER_LO: finger_low <= bus_wdata;
          FINGER_HI: finger_high <= bus_wdata;
          FINGER_CMD: begin
            if (bus_wdata[2:0] != 3'd0) begin
              fcmd_valid <= 1'b1;
              fcmd_op <= bus_wdata[0] ? 2'd0 : bus_wdata[1] ? 2'd1 : 2'd2;
              command_wait <= 1'b1;
              finger_wait <= 1'b1;
            end else begin
              bus_ack <= 1'b1;
            end
          end
          ECC_INJECT: begin
            inject_first <= bus_wdata[5:0];
            inject_second <= bus_wdata[13:8];
            inject_second_enable <= bus_wdata[16];
            inject_carrier <= bus_wdata[17];
            inject_arm <= bus_wdata[31];
          end
          default: begin
            if (offset >= THR0 && offset <= THR3) begin
              threshold[offset[3:2]] <= bus_wdata[27:0];
            end
          end
        endcase
      end

      // table commands finish before the transfer is acknowledged
      if (command_wait && !finger_wait && user_cmd_done) begin
        if (!user_cmd_write) begin
          user_low <= user_cmd_rdata[31:0];
          user_high <= user_cmd_rdata[63:32];
        end
        command_wait <= 1'b0;
        bus_ack <= 1'b1;
      end

      if (finger_wait && fcmd_done) begin
        if (fcmd_op == 2'd1) begin
          finger_low <= fcmd_rdata[31:0];
          finger_high <= fcmd_rdata[63:32];
        end
        command_wait <= 1'b0;
        finger_wait <= 1'b0;
        bus_ack <= 1'b1;
      end
    end
  end

  // counters
  always_comb begin
    counter_step[0] = 2'(ecc_single[0]) + 2'(ecc_single[1]);
    counter_step[1] = 2'(ecc_double[0]) + 2'(ecc_double[1]);
    for (int s = 0; s < 4; s++) begin
      counter_step[SLICE_COUNTER + 2 * s] = 2'(slice_hyp[s]);
      counter_step[SLICE_COUNTER + 2 * s + 1] = 2'(slice_busy[s]);
    end
    counter_step[PASS_COUNTER] = 2'(pass_started);
    counter_step[PASS_COUNTER + 1] = 2'(bubble);
    counter_step[PASS_COUNTER + 2] = 2'(search_done);
    counter_step[PASS_COUNTER + 3] = 2'(block_skipped);
    counter_step[PASS_COUNTER + 4] = 2'd1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(counter_step[i]);
      end
    end
  end

  // read data; ACTIVE0 to ACTIVE3 sit at words 1 to 3 and 0 of their group of four
  logic [31:0] read_value;
  logic [1:0] active_word;

  assign active_word = offset[3:2] - 2'd1;

  always_comb begin
    read_value = '0;
    case (offset)
      ID: read_value = ID_VALUE;
      CTRL: read_value = 32'(control);
      STATUS: read_value = {21'd0, dispatch_idle, queue_nonempty, slice_busy, 1'b0, sleep_ack, slices_on, time_valid};
      IRQ_STATUS: read_value = 32'(irq_status);
      IRQ_ENABLE: read_value = 32'(irq_enable);
      LC_NEXT_LO: read_value = lc_next[31:0];
      LC_NEXT_HI: read_value = 32'(lc_next[41:32]);
      TRK_LOCK: read_value = 32'(lock_threshold);
      USER_IDX: read_value = 32'(user_index);
      USER_LO: read_value = user_low;
      USER_HI: read_value = user_high;
      FINGER_IDX: read_value = 32'(finger_index);
      FINGER_LO: read_value = finger_low;
      FINGER_HI: read_value = finger_high;
      ECC_SINGLE: read_value = counter[0];
      ECC_DOUBLE: read_value = counter[1];
      ECC_INJECT: read_value = {inject_arm, 13'd0, inject_carrier, inject_second_enable, 2'd0, inject_second, 2'd0, inject_first};
      CHIP_COUNT: read_value = 32'(chip_count);
      default: begin
        if (offset >= THR0 && offset <= THR3) begin
          read_value = 32'(threshold[offset[3:2]]);
        end else if (offset >= ACTIVE0 && offset <= ACTIVE3) begin
          read_value = active[32 * active_word +: 32];
        end else if (offset >= SLICE_FIRST && offset <= SLICE_LAST) begin
          read_value = counter[SLICE_COUNTER + 32'(offset[4:2])];
        end else if (offset >= PASS_COUNT && offset <= CYCLE_COUNT) begin
          read_value = counter[PASS_COUNTER + 32'(offset[4:2])];
        end
      end
    endcase
  end

  // no reset, so that a read performed just before a core reset still reaches hrdata as read
  always_ff @(posedge clk) begin
    if (access) begin
      bus_rdata <= read_value;
    end
  end

endmodule

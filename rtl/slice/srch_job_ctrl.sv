module srch_job_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic job_valid,
  input  srch_pkg::job_t job_data,
  input  logic chip_valid,
  input  logic chip_first,
  input  logic [1:0] chip_pass,
  input  logic slew_done,
  input  logic job_done,
  output logic job_ready,
  output logic slew_start,
  output logic [41:0] slew_mask,
  output logic [10:0] slew_delay,
  output logic code_valid,
  output logic code_first,
  output logic code_last,
  output logic [1:0] code_slot,
  output logic [10:0] code_delay,
  output logic [27:0] threshold,
  output logic [12:0] tag
);

  import srch_pkg::*;

  typedef enum logic [1:0] {
    SLEW_FREE,
    SLEW_BUSY,
    SLEW_READY,
    SLEW_IN_USE
  } slew_state_t;

  typedef enum logic [1:0] {
    CHIP_IDLE,
    CHIP_SKIP,
    CHIP_CODE
  } chip_state_t;

  // job n after reset keeps entry n modulo 2 until its last chip and profile region n modulo 4 until its last peak word
  logic [1:0][41:0] entry_mask;
  logic [1:0][10:0] entry_delay;
  logic [1:0][8:0] entry_skip;
  logic [1:0][1:0] entry_pass;
  logic [1:0][1:0] entry_nsym;
  logic [1:0] occupied;
  logic [1:0] started;
  logic write_pointer;
  logic [1:0] start_pointer;
  logic done_pointer;
  logic [1:0] tail_jobs;
  logic chips_done;
  logic early_credit;
  logic late_credit;
  logic [3:0][27:0] thresholds;
  logic [3:0][12:0] tags;
  logic [2:0] live_jobs;
  logic [2:0] queue_index;

  slew_state_t slew_state;
  chip_state_t chip_state;
  logic [1:0] run_slot;
  logic [8:0] skip_left;
  logic [9:0] code_index;

  logic pending;
  logic start_now;
  logic first_now;
  logic code_now;
  logic last_now;

  assign pending = occupied[start_pointer[0]] && !started[start_pointer[0]];
  assign start_now = chip_valid && chip_first && pending && chip_pass == entry_pass[start_pointer[0]] && chip_state == CHIP_IDLE;

  // the first code chip is the bc_first chip itself when skip is zero
  always_comb begin
    first_now = 1'b0;
    if (start_now) begin
      first_now = entry_skip[start_pointer[0]] == 9'd0;
    end else if (chip_valid && chip_state == CHIP_SKIP) begin
      first_now = skip_left == 9'd0;
    end
  end

  assign code_now = first_now || (chip_valid && chip_state == CHIP_CODE);
  assign last_now = chip_valid && chip_state == CHIP_CODE && code_index == {entry_nsym[run_slot[0]], 8'hff};

  // credit return
  // a job past its last chip returns its credit while a later job holds the other entry and at most one earlier job
  // is still finishing, so the slice never holds more than four jobs. Otherwise the credit waits for the job's last
  // peak word, so the top has both credits back only once the slice is empty, as its sleep drain expects.
  assign chips_done = started[done_pointer] && (chip_state == CHIP_IDLE || run_slot[0] != done_pointer);
  assign late_credit = job_done && tail_jobs == 2'd0;
  assign early_credit = !late_credit && occupied[done_pointer] && chips_done && occupied[!done_pointer] && tail_jobs != 2'd2;

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      started <= '0;
      write_pointer <= 1'b0;
      start_pointer <= '0;
      done_pointer <= 1'b0;
      tail_jobs <= '0;
      job_ready <= 1'b0;
    end else begin
      job_ready <= early_credit || late_credit;
      if (job_valid) begin
        occupied[write_pointer] <= 1'b1;
        started[write_pointer] <= 1'b0;
        write_pointer <= !write_pointer;
      end
      if (start_now) begin
        started[start_pointer[0]] <= 1'b1;
        start_pointer <= start_pointer + 2'd1;
      end
      if (early_credit || late_credit) begin
        occupied[done_pointer] <= 1'b0;
        done_pointer <= !done_pointer;
      end
      tail_jobs <= tail_jobs + 2'(early_credit) - 2'(job_done && tail_jobs != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_delay <= '0;
      entry_skip <= '0;
      entry_pass <= '0;
      entry_nsym <= '0;
    end else if (job_valid) begin
      entry_delay[write_pointer] <= job_data.delay;
      entry_skip[write_pointer] <= job_data.skip;
      entry_pass[write_pointer] <= job_data.pass_id;
      entry_nsym[write_pointer] <= job_data.nsym;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      entry_mask[write_pointer] <= job_data.mask;
    end
  end

  // thresholds and tags of the jobs in the slice, oldest first, so that the peak scan takes the head
  assign live_jobs = 3'(occupied[0]) + 3'(occupied[1]) + 3'(tail_jobs);
  assign queue_index = live_jobs - 3'(job_done);

  always_ff @(posedge clk) begin
    if (job_done) begin
      thresholds <= {thresholds[3], thresholds[3:1]};
      tags <= {tags[3], tags[3:1]};
    end
    if (job_valid) begin
      thresholds[queue_index[1:0]] <= job_data.threshold[27:0];
      tags[queue_index[1:0]] <= job_data.tag;
    end
  end

  assign threshold = thresholds[0];
  assign tag = tags[0];

  // mask slewing for the next job to start, held until its first chip loads the code generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slew_state <= SLEW_FREE;
      slew_start <= 1'b0;
    end else begin
      slew_start <= 1'b0;
      case (slew_state)
        SLEW_FREE: begin
          if (pending) begin
            slew_start <= 1'b1;
            slew_state <= SLEW_BUSY;
          end
        end
        SLEW_BUSY: begin
          if (slew_done) begin
            slew_state <= SLEW_READY;
          end
        end
        SLEW_READY: begin
          if (start_now) begin
            slew_state <= SLEW_IN_USE;
          end
        end
        default: begin
          if (code_valid && code_first) begin
            slew_state <= SLEW_FREE;
          end
        end
      endcase
    end
  end

  assign slew_mask = entry_mask[start_pointer[0]];
  assign slew_delay = entry_delay[start_pointer[0]];

  // chip sequence of the running job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_state <= CHIP_IDLE;
      run_slot <= '0;
      skip_left <= '0;
      code_index <= '0;
    end else begin
      if (start_now) begin
        run_slot <= start_pointer;
        skip_left <= entry_skip[start_pointer[0]] - 9'd1;
      end else if (chip_valid && chip_state == CHIP_SKIP) begin
        skip_left <= skip_left - 9'd1;
      end
      if (first_now) begin
        chip_state <= CHIP_CODE;
        code_index <= 10'd1;
      end else if (start_now) begin
        chip_state <= CHIP_SKIP;
      end else if (last_now) begin
        chip_state <= CHIP_IDLE;
      end else if (code_now) begin
        code_index <= code_index + 10'd1;
      end
    end
  end

  // tags of the chip, registered to meet its code states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_last <= 1'b0;
      code_slot <= '0;
    end else begin
      code_valid <= code_now;
      code_first <= first_now;
      code_last <= last_now;
      code_slot <= start_now ? start_pointer : run_slot;
    end
  end

  assign code_delay = entry_delay[code_slot[0]];

`ifndef SYNTHESIS
  // the slice's reset comes from a power-controller register that holds any value until the core reset reaches it,
  // so the checks start at the slice's first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a job word only comes with a credit and finds a free place in the queue, a credit at the last peak word is the
  // oldest entry's, and a job only starts on slewed masks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !job_valid || !occupied[write_pointer] && queue_index <= 3'd3);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !late_credit || occupied[done_pointer]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start_now || slew_state == SLEW_READY);
`endif

endmodule

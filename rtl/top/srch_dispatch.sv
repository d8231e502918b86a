module srch_dispatch
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic search_enable,
  input  logic dispatch_enable,

  input  logic request_valid,
  input  logic request_carrier,
  input  logic [6:0] request_user,
  output logic request_overflow,
  output logic [1:0] queue_nonempty,
  output logic idle,
  output logic busy,

  input  logic [27:0] threshold [4],

  input  logic user_cmd_valid,
  input  logic user_cmd_write,
  input  logic [6:0] user_cmd_index,
  input  logic [63:0] user_cmd_wdata,
  output logic user_cmd_done,
  output logic [63:0] user_cmd_rdata,

  input  logic user_req,
  input  logic [6:0] user_index,
  output logic user_valid,
  output user_t user_entry,

  output logic search_start,
  output logic [1:0] search_slot,
  output logic [6:0] search_user,
  output logic [9:0] search_delay,
  output logic [6:0] search_jobs,
  input  logic [3:0] slot_free,

  input  logic [10:0] write_next [2],
  input  logic [10:0] filled [2],
  input  logic prepare_window,
  input  logic [1:0] block_pending,
  output logic launch_req,
  output logic launch_carrier,
  output logic [10:0] launch_start,
  output logic [10:0] launch_length,
  input  logic launch_grant,
  output logic pass_started,

  output logic step_start,
  output logic [2:0] step_entry,
  output logic [7:0] step_count,
  output logic [1:0] step_pass_id,
  input  logic [4:0] step_block,
  input  logic step_busy,

  input  logic [3:0] job_credit,
  output logic [3:0] job_send,
  output job_t job_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int JOB_ADVANCE = 128;
  localparam int STATE_HOLD = 16;

  // search request queues
  logic [6:0] queue_user [2][QUEUE_DEPTH];
  logic [2:0] queue_write [2];
  logic [2:0] queue_read [2];
  logic [1:0] queue_full;
  logic [1:0] queue_pop;

  for (genvar c = 0; c < 2; c++) begin : g_queue
    logic push;

    assign push = request_valid && request_carrier == 1'(c) && !queue_full[c];
    assign queue_nonempty[c] = queue_write[c] != queue_read[c];
    assign queue_full[c] = queue_write[c] == (queue_read[c] ^ 3'b100);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[c] <= '0;
        queue_read[c] <= '0;
      end else begin
        if (push) begin
          queue_write[c] <= queue_write[c] + 3'd1;
        end
        if (queue_pop[c]) begin
          queue_read[c] <= queue_read[c] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_user[c][queue_write[c][1:0]] <= request_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_overflow <= 1'b0;
    end else begin
      request_overflow <= request_valid && queue_full[request_carrier];
    end
  end

  // user table, one access a cycle: AHB first, then dispatcher, then tracker
  logic host_pending;
  logic fetch_pending;
  logic [6:0] fetch_index;
  logic track_pending;
  logic track_outstanding;
  logic [6:0] track_index;
  logic grant_host;
  logic grant_fetch;
  logic grant_track;
  logic [2:0] read_sent;
  logic [2:0] read_returned;
  logic host_written;
  logic [63:0] table_rdata;

  assign grant_host = host_pending;
  assign grant_fetch = fetch_pending && !host_pending;
  assign grant_track = track_pending && !host_pending && !fetch_pending;

  srch_ram_1p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_user_ram (
    .clk(clk),
    .rst_n(rst_n),
    .req(grant_host || grant_fetch || grant_track),
    .write(grant_host && user_cmd_write),
    .addr(grant_host ? user_cmd_index : grant_fetch ? fetch_index : track_index),
    .wdata(user_cmd_wdata),
    .rdata(table_rdata),
    .rvalid()
  );

  // a tracker request is taken once and answered before the next is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      track_pending <= 1'b0;
      track_outstanding <= 1'b0;
      read_sent <= '0;
      read_returned <= '0;
      host_written <= 1'b0;
    end else begin
      if (user_cmd_valid) begin
        host_pending <= 1'b1;
      end else if (grant_host) begin
        host_pending <= 1'b0;
      end

      if (user_req && !track_outstanding) begin
        track_pending <= 1'b1;
        track_outstanding <= 1'b1;
      end else begin
        if (grant_track) begin
          track_pending <= 1'b0;
        end
        if (user_valid) begin
          track_outstanding <= 1'b0;
        end
      end

      read_sent <= {grant_host && !user_cmd_write, grant_fetch, grant_track};
      read_returned <= read_sent;
      host_written <= grant_host && user_cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (user_req && !track_outstanding) begin
      track_index <= user_index;
    end
  end

  assign user_cmd_done = host_written || read_returned[2];
  assign user_cmd_rdata = table_rdata;
  assign user_valid = read_returned[0];
  assign user_entry = table_rdata;

  // search contexts, one per carrier
  logic [1:0] context_active;
  logic [1:0] context_load;
  logic [1:0] context_advance;
  logic context_parity [2];
  logic [41:0] context_mask [2];
  logic [9:0] context_start [2];
  logic [6:0] context_jobs [2];
  logic [6:0] context_next [2];
  logic [1:0] context_nsym [2];
  logic [27:0] context_threshold [2];

  logic [10:0] first_delay [2];
  logic [2:0] candidate_jobs [2];
  logic [10:0] candidate_length [2];
  logic [1:0] candidate_fresh;
  logic [10:0] candidate_start [2];
  logic [1:0] candidate_ready;

  // pass preparation state
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_JOBS,
    PASS_READY
  } pass_state_t;

  pass_state_t pass_state;
  logic pass_carrier;
  logic last_carrier;
  logic [2:0] pass_jobs;
  logic [2:0] pass_sent;
  logic [10:0] pass_delay;
  logic [10:0] pass_start;
  logic [10:0] pass_length;
  logic [5:0] pass_tag;
  logic [1:0] pass_id;
  logic [1:0] job_index;
  logic [7:0] since_job;
  logic [4:0] since_launch;
  logic [1:0] eligible;
  logic choose;
  logic choice;

  // search start: take a queued search when its carrier is free and the merge has a slot
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WAIT,
    FETCH_LOAD
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic fetch_carrier;
  logic fetch_parity;
  logic fetch_last;
  logic [1:0] fetch_ready;
  logic fetch_choice;
  user_t fetched;

  for (genvar c = 0; c < 2; c++) begin : g_fetch_ready
    assign fetch_ready[c] = queue_nonempty[c] && !context_active[c] && !(busy && pass_carrier == 1'(c))
                            && (slot_free[2 * c] || slot_free[2 * c + 1]);
  end

  assign fetch_choice = fetch_ready[!fetch_last] ? !fetch_last : fetch_last;
  assign fetched = table_rdata;

  always_comb begin
    queue_pop = '0;
    if (fetch_state == FETCH_IDLE && search_enable && dispatch_enable && (|fetch_ready)) begin
      queue_pop[fetch_choice] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_pending <= 1'b0;
      fetch_carrier <= 1'b0;
      fetch_parity <= 1'b0;
      fetch_last <= 1'b1;
      search_start <= 1'b0;
    end else begin
      search_start <= 1'b0;
      if (grant_fetch) begin
        fetch_pending <= 1'b0;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (|queue_pop) begin
            fetch_pending <= 1'b1;
            fetch_carrier <= fetch_choice;
            fetch_parity <= !slot_free[2 * fetch_choice];
            fetch_last <= fetch_choice;
            fetch_state <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (read_returned[1]) begin
            fetch_state <= FETCH_LOAD;
          end
        end

        FETCH_LOAD: begin
          search_start <= 1'b1;
          fetch_state <= FETCH_IDLE;
        end

        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (|queue_pop) begin
      fetch_index <= queue_user[fetch_choice][queue_read[fetch_choice][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_LOAD) begin
      search_slot <= {fetch_carrier, fetch_parity};
      search_user <= fetch_index;
      search_delay <= context_start[fetch_carrier];
      search_jobs <= context_jobs[fetch_carrier];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign context_load[c] = fetch_state == FETCH_WAIT && read_returned[1] && fetch_carrier == 1'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_active[c] <= 1'b0;
        context_next[c] <= '0;
      end else if (context_load[c]) begin
        context_active[c] <= 1'b1;
        context_next[c] <= '0;
      end else if (context_advance[c]) begin
        context_active[c] <= context_next[c] + 7'(candidate_jobs[c]) != context_jobs[c];
        context_next[c] <= context_next[c] + 7'(candidate_jobs[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (context_load[c]) begin
        context_parity[c] <= fetch_parity;
        context_mask[c] <= fetched.mask;
        context_start[c] <= fetched.start;
        context_jobs[c] <= 7'(fetched.jobs) + 7'd1;
        context_nsym[c] <= fetched.nsym;
        context_threshold[c] <= threshold[fetched.thr_sel];
      end
    end
  end

  // pass candidates, registered in two steps from the contexts and the written counts
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [6:0] remaining;
    logic [7:0] slack;
    logic [11:0] needed;

    assign remaining = context_jobs[c] - context_next[c];
    assign slack = write_next[c][7:0] - candidate_length[c][7:0] - first_delay[c][7:0];
    assign needed = 12'(candidate_length[c]) + 12'(slack);

    always_ff @(posedge clk) begin
      first_delay[c] <= 11'(context_start[c]) + 11'(context_next[c]) * 11'(JOB_CHIPS);
      candidate_jobs[c] <= (remaining >= 7'd4) ? 3'd4 : 3'(remaining);
      candidate_length[c] <= {3'(context_nsym[c]) + 3'd1, 8'd0} + 11'((remaining >= 7'd4) ? 3'd4 : 3'(remaining)) * 11'(JOB_CHIPS) - 11'd1;
      candidate_start[c] <= write_next[c] - candidate_length[c] - 11'(slack);
    end

    // the largest start P = d_0 modulo 256 with P + L <= W, among chips written since time valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_fresh[c] <= 1'b0;
        candidate_ready[c] <= 1'b0;
      end else begin
        candidate_fresh[c] <= context_active[c] && !context_load[c] && !context_advance[c];
        candidate_ready[c] <= candidate_fresh[c] && !context_load[c] && !context_advance[c] && 12'(filled[c]) >= needed;
      end
    end
  end

  // pass preparation, during the previous pass; passes alternate between carriers whenever
  // both have one to run, and a carrier whose tracker block waits for replay starts none
  assign eligible = candidate_ready & ~block_pending;
  assign choose = pass_state == PASS_IDLE && dispatch_enable && prepare_window && (|eligible)
                  && since_launch == 5'(STATE_HOLD);
  assign choice = eligible[!last_carrier] ? !last_carrier : last_carrier;

  for (genvar c = 0; c < 2; c++) begin : g_advance
    assign context_advance[c] = choose && choice == 1'(c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_carrier <= 1'b0;
      last_carrier <= 1'b1;
      pass_jobs <= '0;
      pass_sent <= '0;
      pass_id <= '0;
      step_start <= 1'b0;
      job_send <= '0;
      pass_started <= 1'b0;
    end else begin
      step_start <= 1'b0;
      job_send <= '0;
      pass_started <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (choose) begin
            pass_carrier <= choice;
            last_carrier <= choice;
            pass_jobs <= candidate_jobs[choice];
            pass_sent <= '0;
            step_start <= 1'b1;
            pass_state <= PASS_JOBS;
          end
        end

        // job i of the pass goes to slice i, before the pass's first chip
        PASS_JOBS: begin
          if (pass_sent == pass_jobs) begin
            if (!step_busy) begin
              pass_state <= PASS_READY;
            end
          end else if (job_credit[job_index]) begin
            job_send[job_index] <= 1'b1;
            pass_sent <= pass_sent + 3'd1;
          end
        end

        PASS_READY: begin
          if (launch_grant) begin
            pass_started <= 1'b1;
            pass_id <= pass_id + 2'd1;
            pass_state <= PASS_IDLE;
          end
        end

        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  // the slices slew a job's masks before its pass starts, and take the pass states with its
  // first chip, so a launch waits for the last job and the next pass waits for the first chip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_job <= 8'(JOB_ADVANCE);
      since_launch <= 5'(STATE_HOLD);
    end else begin
      if (|job_send) begin
        since_job <= '0;
      end else if (since_job != 8'(JOB_ADVANCE)) begin
        since_job <= since_job + 8'd1;
      end
      if (launch_grant) begin
        since_launch <= '0;
      end else if (since_launch != 5'(STATE_HOLD)) begin
        since_launch <= since_launch + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pass_delay <= first_delay[choice];
      pass_start <= candidate_start[choice];
      pass_tag <= context_next[choice][5:0];
    end
  end

  // every pass length is odd, so its lowest bit is 1 from the first pass on; the reset gives the register a known
  // value before it, so that synthesis keeps the register rather than a constant that the RTL reaches only later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_length <= '0;
    end else if (choose) begin
      pass_length <= candidate_length[choice];
    end
  end

  // one job word register serves all four slices, since one job is sent a cycle; the search
  // context of the pass's carrier stays loaded until its jobs are sent
  assign job_index = pass_sent[1:0];

  always_ff @(posedge clk) begin
    if (pass_state == PASS_JOBS && pass_sent != pass_jobs) begin
      job_data.tag <= {step_block, pass_carrier, context_parity[pass_carrier], pass_tag + 6'(job_index)};
      job_data.threshold <= 32'(context_threshold[pass_carrier]);
      job_data.nsym <= context_nsym[pass_carrier];
      job_data.pass_id <= pass_id;
      job_data.skip <= 9'(job_index) * 9'(JOB_CHIPS);
      job_data.delay <= pass_delay + 11'(job_index) * 11'(JOB_CHIPS);
      job_data.mask <= context_mask[pass_carrier];
    end
  end

  assign step_entry = pass_start[10:8];
  assign step_count = pass_start[7:0];
  assign step_pass_id = pass_id;

  // a pass waits while a tracker block of its carrier waits for replay
  assign launch_req = pass_state == PASS_READY && !block_pending[pass_carrier] && since_job == 8'(JOB_ADVANCE);
  assign launch_carrier = pass_carrier;
  assign launch_start = pass_start;
  assign launch_length = pass_length;

  assign busy = pass_state != PASS_IDLE;
  assign idle = !busy && fetch_state == FETCH_IDLE && context_active == 2'b00 && queue_nonempty == 2'b00;

endmodule

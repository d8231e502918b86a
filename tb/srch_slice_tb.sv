module srch_slice_tb;

  import srch_pkg::*;

  localparam int JOB_AHEAD_CYCLES = 128;
  localparam int CALM_PASSES = 4;
  localparam int PEAK_QUEUE = 4;
  localparam int JOB_CREDITS = 2;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int PASS_FIELDS = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic bc_valid = 1'b0;
  logic bc_first = 1'b0;
  logic [31:0] bc_data = '0;
  code_state_t bc_state = '0;
  logic job_valid = 1'b0;
  job_t job_data = '0;
  logic job_ready;
  logic pk_valid;
  peak_t pk_data;
  logic pk_ready = 1'b0;
  logic st_busy;
  logic st_hyp;
  logic [1:0] scan_out;

  srch_slice u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_data(bc_data),
    .bc_state(bc_state),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_ready(pk_ready),
    .st_busy(st_busy),
    .st_hyp(st_hyp),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // vectors from the model
  logic [127:0] passes [0:255];
  logic [31:0] samples [0:65535];
  logic [127:0] jobs [0:63];
  logic [63:0] peaks [0:1023];
  int pass_count;
  int job_count;
  int peak_count;

  int cycle = 0;
  int errors = 0;
  int jobs_sent = 0;
  int jobs_returned = 0;
  int job_sent_at [0:63];
  int peaks_received = 0;
  int queued = 0;
  int most_queued = 0;
  int hold_until = 0;
  int hypotheses = 0;
  int busy_cycles = 0;
  int expected_hypotheses = 0;
  int first_hypothesis [0:63];
  logic steady [0:63];
  int last_hyp_cycle = 0;
  int interval_checks = 0;
  int calm_passes = 0;
  int pace_checks = 0;
  logic stream_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // job words on credit, as early as the credits allow
  initial begin
    @(posedge rst_n);
    for (int job = 0; job < job_count; job++) begin
      while (jobs_sent - jobs_returned >= JOB_CREDITS) begin
        @(negedge clk);
      end
      job_valid = 1'b1;
      job_data = job_t'(jobs[1 + job]);
      job_sent_at[job] = cycle;
      jobs_sent++;
      @(negedge clk);
      job_valid = 1'b0;
      job_data = job_t'({$urandom, $urandom, $urandom, $urandom});
    end
  end

  // broadcast, a pass starting only once its job has had time to be slewed
  // after four passes without gaps, bubbles or peak back-pressure the job credits must keep the passes back to back
  initial begin
    int sample_index;
    sample_index = 0;
    @(posedge rst_n);
    for (int number = 0; number < pass_count; number++) begin
      logic [1:0] pass_id;
      code_state_t state;
      int length;
      int job;
      int gap;
      int bubbles;
      int hold;
      int waited;
      logic calm;
      pass_id = passes[1 + PASS_FIELDS * number][1:0];
      state = code_state_t'(passes[2 + PASS_FIELDS * number]);
      length = passes[3 + PASS_FIELDS * number];
      job = passes[4 + PASS_FIELDS * number];
      gap = passes[5 + PASS_FIELDS * number];
      bubbles = passes[6 + PASS_FIELDS * number];
      hold = passes[7 + PASS_FIELDS * number];
      if (state.pass_id != pass_id) begin
        $display("ERROR: pass %0d vector carries pass id %0d", number, state.pass_id);
        errors++;
      end
      repeat (gap) begin
        @(negedge clk);
      end
      waited = 0;
      if (job != 0) begin
        while (jobs_sent < job || cycle - job_sent_at[job - 1] < JOB_AHEAD_CYCLES) begin
          @(negedge clk);
          waited++;
        end
      end
      calm = gap == 0 && bubbles == 0 && hold == 0 && cycle >= hold_until;
      if (calm && calm_passes >= CALM_PASSES && job != 0) begin
        pace_checks++;
        if (waited != 0) begin
          $display("ERROR: pass %0d waited %0d cycles for its job word after %0d passes back to back", number, waited, calm_passes);
          errors++;
        end
      end
      calm_passes = calm ? calm_passes + 1 : 0;
      if (hold != 0) begin
        hold_until = cycle + hold;
      end
      for (int chip = 0; chip < length; chip++) begin
        while (bubbles != 0 && $urandom_range(99) < bubbles) begin
          bc_valid = 1'b0;
          bc_first = 1'b0;
          bc_data = $urandom;
          @(negedge clk);
        end
        bc_valid = 1'b1;
        bc_first = chip == 0;
        bc_data = samples[sample_index + chip];
        bc_state = chip == 0 ? state : code_state_t'({$urandom, $urandom, $urandom});
        @(negedge clk);
      end
      bc_valid = 1'b0;
      bc_first = 1'b0;
      sample_index += length;
    end
    stream_done = 1'b1;
  end

  // peak queue of the top, taking a word each cycle outside the back-pressure windows
  always @(posedge clk) begin
    if (rst_n && pk_valid) begin
      if (peaks_received >= peak_count) begin
        $display("ERROR: unexpected peak word %h", pk_data);
        errors++;
      end else if (pk_data != peak_t'(peaks[1 + peaks_received])) begin
        $display("ERROR: peak word %0d is %h, the model gives %h", peaks_received, pk_data, peaks[1 + peaks_received][47:0]);
        errors++;
      end
      peaks_received <= peaks_received + 1;
    end
  end

  always @(negedge clk) begin
    int words;
    words = queued + int'(pk_valid) - int'(pk_ready);
    if (words > PEAK_QUEUE) begin
      $display("ERROR: peak queue overflow at cycle %0d", cycle);
      errors++;
    end
    pk_ready = words > 0 && cycle >= hold_until;
    queued = words;
    if (words > most_queued) begin
      most_queued = words;
    end
  end

  // job credits, hypotheses and the hypothesis interval of jobs streamed without bubbles
  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{job_ready, pk_valid, st_busy, st_hyp}) === 1'bx) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (job_ready) begin
        jobs_returned++;
      end
      if (st_busy) begin
        busy_cycles++;
        if (jobs_sent == jobs_returned) begin
          $display("ERROR: busy without a job at cycle %0d", cycle);
          errors++;
        end
      end
      if (pk_valid && jobs_sent == jobs_returned) begin
        $display("ERROR: peak word after every job credit came back at cycle %0d", cycle);
        errors++;
      end
      if (st_hyp) begin
        for (int job = 0; job < job_count; job++) begin
          if (hypotheses > first_hypothesis[job] && hypotheses < first_hypothesis[job + 1] && steady[job]) begin
            interval_checks++;
            if (cycle - last_hyp_cycle != HYP_CYCLES) begin
              $display("ERROR: job %0d hypothesis %0d came %0d cycles after the previous one", job, hypotheses, cycle - last_hyp_cycle);
              errors++;
            end
          end
        end
        last_hyp_cycle = cycle;
        hypotheses++;
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = $sformatf("tests/cases/slice/lanes%0d", srch_pkg::LANES);
    end
    $readmemh({folder, "/passes.hex"}, passes);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/peaks.hex"}, peaks);
    pass_count = passes[0];
    job_count = jobs[0];
    peak_count = peaks[0];
    if (pass_count == 0 || job_count == 0 || peak_count == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end

    // hypotheses of each job, in job order
    first_hypothesis[0] = 0;
    for (int number = 0; number < pass_count; number++) begin
      int job;
      job = passes[4 + PASS_FIELDS * number];
      if (job != 0) begin
        job_t word;
        word = job_t'(jobs[job]);
        first_hypothesis[job] = first_hypothesis[job - 1] + LANES * (word.nsym + 1);
        steady[job - 1] = passes[6 + PASS_FIELDS * number] == 0;
      end
    end
    expected_hypotheses = first_hypothesis[job_count];

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    while (!(stream_done && peaks_received == peak_count && jobs_returned == job_count) && cycle < WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR: stopped at cycle %0d with %0d of %0d peak words and %0d of %0d job credits", cycle, peaks_received, peak_count,
               jobs_returned, job_count);
      errors++;
    end
    if (hypotheses != expected_hypotheses) begin
      $display("ERROR: %0d hypotheses, expected %0d", hypotheses, expected_hypotheses);
      errors++;
    end
    if (most_queued != PEAK_QUEUE) begin
      $display("ERROR: the peak queue never filled, so the credit limit was not reached");
      errors++;
    end
    if (interval_checks == 0) begin
      $display("ERROR: no hypothesis interval was checked");
      errors++;
    end
    if (pace_checks == 0) begin
      $display("ERROR: no pass was checked for back-to-back job words");
      errors++;
    end
    if (st_busy) begin
      $display("ERROR: busy after the last job");
      errors++;
    end
    if (busy_cycles < HYP_CYCLES * hypotheses) begin
      $display("ERROR: %0d busy cycles for %0d hypotheses", busy_cycles, hypotheses);
      errors++;
    end
    $display("lanes %0d: %0d jobs, %0d peak words, %0d hypotheses in %0d busy cycles, %0d intervals of %0d cycles checked, %0d passes back to back",
             LANES, job_count, peaks_received, hypotheses, busy_cycles, interval_checks, HYP_CYCLES, pace_checks);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

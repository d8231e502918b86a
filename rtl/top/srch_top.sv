module srch_top
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic smp_sync,
  input  logic [63:0] smp_data,

  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [63:0] rpt_data,

  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,

  input  logic pm_sleep_req,
  input  logic pm_vdds_ok,
  output logic pm_sleep_ack,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // resets and power-manager inputs
  logic core_rst_n;
  logic sleep_req;
  logic vdds_ok;

  // two copies of the synchroniser's last stage close the links at their port bands, one under smp_ready in the
  // north and one under rpt_valid in the south, since one register in the stretch cannot reach both ends within
  // the output budget (placement with the single stage: rpt_valid -29.5 ps at SS)
  logic [1:0] link_rst_n;

  srch_reset_sync #(
    .COPIES(2)
  ) u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n),
    .rst_n_copy(link_rst_n)
  );

  srch_sync #(
    .WIDTH(2)
  ) u_pm_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({pm_sleep_req, pm_vdds_ok}),
    .q({sleep_req, vdds_ok})
  );

  // register port
  logic bus_req;
  logic [9:0] bus_addr;
  logic bus_write;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic [31:0] bus_rdata;
  logic core_ready;
  logic irq_level;

  srch_ahb u_ahb (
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
    .irq(irq),
    .bus_req(bus_req),
    .bus_addr(bus_addr),
    .bus_write(bus_write),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .core_ready(core_ready),
    .core_rst_n(core_rst_n),
    .irq_level(irq_level)
  );

  logic search_enable;
  logic track_enable;
  logic [41:0] lc_next;
  logic lc_arm;
  logic request_valid;
  logic request_carrier;
  logic [6:0] request_user;
  logic [27:0] threshold [4];
  logic [23:0] lock_threshold;
  logic user_cmd_valid;
  logic user_cmd_write;
  logic [6:0] user_cmd_index;
  logic [63:0] user_cmd_wdata;
  logic user_cmd_done;
  logic [63:0] user_cmd_rdata;
  logic fcmd_valid;
  logic [1:0] fcmd_op;
  logic [6:0] fcmd_index;
  logic [63:0] fcmd_wdata;
  logic fcmd_done;
  logic [63:0] fcmd_rdata;
  logic [127:0] active;
  logic inject_arm;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic inject_second_enable;
  logic inject_carrier;
  logic inject_done;
  logic time_valid;
  logic slices_on;
  logic [3:0] st_busy;
  logic [3:0] st_hyp;
  logic [1:0] queue_nonempty;
  logic dispatch_idle;
  logic [16:0] chip_count;
  logic search_done;
  logic [1:0] ecc_single;
  logic [1:0] ecc_double;
  logic request_overflow;
  logic finger_lost;
  logic block_skipped;
  logic pass_started;
  logic bubble;

  srch_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_req(bus_req),
    .bus_addr(bus_addr),
    .bus_write(bus_write),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .core_ready(core_ready),
    .irq_level(irq_level),
    .search_enable(search_enable),
    .track_enable(track_enable),
    .lc_next(lc_next),
    .lc_arm(lc_arm),
    .request_valid(request_valid),
    .request_carrier(request_carrier),
    .request_user(request_user),
    .threshold(threshold),
    .lock_threshold(lock_threshold),
    .user_cmd_valid(user_cmd_valid),
    .user_cmd_write(user_cmd_write),
    .user_cmd_index(user_cmd_index),
    .user_cmd_wdata(user_cmd_wdata),
    .user_cmd_done(user_cmd_done),
    .user_cmd_rdata(user_cmd_rdata),
    .fcmd_valid(fcmd_valid),
    .fcmd_op(fcmd_op),
    .fcmd_index(fcmd_index),
    .fcmd_wdata(fcmd_wdata),
    .fcmd_done(fcmd_done),
    .fcmd_rdata(fcmd_rdata),
    .active(active),
    .inject_arm(inject_arm),
    .inject_first(inject_first),
    .inject_second(inject_second),
    .inject_second_enable(inject_second_enable),
    .inject_carrier(inject_carrier),
    .inject_done(inject_done),
    .time_valid(time_valid),
    .slices_on(slices_on),
    .sleep_ack(pm_sleep_ack),
    .slice_busy(st_busy),
    .slice_hyp(st_hyp),
    .queue_nonempty(queue_nonempty),
    .dispatch_idle(dispatch_idle),
    .chip_count(chip_count),
    .search_done(search_done),
    .ecc_single(ecc_single),
    .ecc_double(ecc_double),
    .request_overflow(request_overflow),
    .finger_lost(finger_lost),
    .block_skipped(block_skipped),
    .pass_started(pass_started),
    .bubble(bubble)
  );

  // power controller; its isolation request leads the clamps by one cycle, since each slice's clamps take it
  // through a register of their own
  logic iso_request;
  logic slice_clock_enable;
  logic slice_rst_n;
  logic dispatch_enable;
  logic dispatch_busy;
  logic drained;

  srch_pwr u_pwr (
    .clk(clk),
    .rst_n(core_rst_n),
    .sleep_req(sleep_req),
    .vdds_ok(vdds_ok),
    .drained(drained),
    .iso_en(iso_request),
    .clock_enable(slice_clock_enable),
    .slice_rst_n(slice_rst_n),
    .sleep_ack(pm_sleep_ack),
    .slices_on(slices_on),
    .dispatch_enable(dispatch_enable)
  );

  // sample input and system time
  logic chip_valid;
  logic chip_sync;
  logic [16:0] chip_this;
  logic chip_restart;
  logic [1:0] queue_valid;
  logic [2:0] queue_depth [2];
  logic [38:0] queue_word [2];
  logic [16:0] queue_chip [2];
  logic [1:0] queue_restart;
  logic [1:0] queue_pop;

  // the reset synchroniser asserts at once, so both links close as soon as rst_n falls; each link's gate takes the
  // copy of core_rst_n in its own port band
  logic sample_ready;
  logic report_valid;
  logic [63:0] report_data;
  logic report_ready;
  logic report_out_valid;

  assign smp_ready = sample_ready && link_rst_n[0];
  assign rpt_valid = report_out_valid && link_rst_n[1];

  srch_sample u_sample (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(sample_ready),
    .smp_sync(smp_sync),
    .smp_data(smp_data),
    .inject_arm(inject_arm),
    .inject_first(inject_first),
    .inject_second(inject_second),
    .inject_second_enable(inject_second_enable),
    .inject_carrier(inject_carrier),
    .inject_done(inject_done),
    .chip_valid(chip_valid),
    .chip_sync(chip_sync),
    .chip_count(chip_this),
    .chip_restart(chip_restart),
    .count(chip_count),
    .queue_valid(queue_valid),
    .queue_depth(queue_depth),
    .queue_word(queue_word),
    .queue_chip(queue_chip),
    .queue_restart(queue_restart),
    .queue_pop(queue_pop)
  );

  logic replay_req;
  logic replay_carrier;
  logic [2:0] replay_entry;
  code_state_t replay_state;
  logic step_start;
  logic [2:0] step_entry;
  logic [7:0] step_count;
  logic [1:0] step_pass_id;
  logic [4:0] step_block;
  logic step_busy;
  code_state_t pass_state;

  srch_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .chip_valid(chip_valid),
    .chip_sync(chip_sync),
    .chip_count(chip_this),
    .chip_restart(chip_restart),
    .lc_next(lc_next),
    .lc_arm(lc_arm),
    .time_valid(time_valid),
    .replay_entry(replay_entry),
    .replay_state(replay_state),
    .step_start(step_start),
    .step_entry(step_entry),
    .step_count(step_count),
    .step_pass_id(step_pass_id),
    .step_block(step_block),
    .step_busy(step_busy),
    .pass_state(pass_state)
  );

  // ring buffers
  logic [10:0] write_next [2];
  logic [10:0] filled [2];
  logic [1:0] block_ready;
  logic [2:0] block_entry [2];
  logic [16:0] block_count [2];
  logic [1:0] block_pending;
  logic block_hold;
  logic launch_req;
  logic launch_carrier;
  logic [10:0] launch_start;
  logic [10:0] launch_length;
  logic launch_grant;
  logic prepare_window;
  logic [1:0] pass_valid;
  logic [1:0] pass_first;
  logic [31:0] corrected [2];
  logic replay_grant;
  logic replay_valid;
  logic [31:0] replay_data;
  logic replay_end;

  srch_ring u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .queue_valid(queue_valid),
    .queue_depth(queue_depth),
    .queue_word(queue_word),
    .queue_chip(queue_chip),
    .queue_restart(queue_restart),
    .queue_pop(queue_pop),
    .write_next(write_next),
    .filled(filled),
    .block_ready(block_ready),
    .block_entry(block_entry),
    .block_count(block_count),
    .prepared(dispatch_busy),
    .launch_req(launch_req),
    .launch_carrier(launch_carrier),
    .launch_start(launch_start),
    .launch_length(launch_length),
    .launch_grant(launch_grant),
    .prepare_window(prepare_window),
    .bubble(bubble),
    .pass_valid(pass_valid),
    .pass_first(pass_first),
    .corrected(corrected),
    .replay_req(replay_req),
    .replay_carrier(replay_carrier),
    .replay_entry(replay_entry),
    .block_hold(block_hold),
    .replay_grant(replay_grant),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_end(replay_end),
    .ecc_single(ecc_single),
    .ecc_double(ecc_double)
  );

  // first broadcast stage
  logic stream_valid;
  logic stream_first;
  logic [31:0] stream_data;

  srch_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .pass_valid(pass_valid),
    .pass_first(pass_first),
    .pass_data(corrected),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .stream_data(stream_data)
  );

  // dispatcher and user table
  logic track_user_req;
  logic [6:0] track_user_index;
  logic track_user_valid;
  user_t track_user_entry;
  logic search_start;
  logic [1:0] search_slot;
  logic [6:0] search_user;
  logic [9:0] search_delay;
  logic [6:0] search_jobs;
  logic [3:0] slot_free;
  logic [3:0] job_credit;
  logic [3:0] job_send;
  job_t job_data;

  srch_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .search_enable(search_enable),
    .dispatch_enable(dispatch_enable),
    .request_valid(request_valid),
    .request_carrier(request_carrier),
    .request_user(request_user),
    .request_overflow(request_overflow),
    .queue_nonempty(queue_nonempty),
    .idle(dispatch_idle),
    .busy(dispatch_busy),
    .threshold(threshold),
    .user_cmd_valid(user_cmd_valid),
    .user_cmd_write(user_cmd_write),
    .user_cmd_index(user_cmd_index),
    .user_cmd_wdata(user_cmd_wdata),
    .user_cmd_done(user_cmd_done),
    .user_cmd_rdata(user_cmd_rdata),
    .user_req(track_user_req),
    .user_index(track_user_index),
    .user_valid(track_user_valid),
    .user_entry(track_user_entry),
    .search_start(search_start),
    .search_slot(search_slot),
    .search_user(search_user),
    .search_delay(search_delay),
    .search_jobs(search_jobs),
    .slot_free(slot_free),
    .write_next(write_next),
    .filled(filled),
    .prepare_window(prepare_window),
    .block_pending(block_pending),
    .launch_req(launch_req),
    .launch_carrier(launch_carrier),
    .launch_start(launch_start),
    .launch_length(launch_length),
    .launch_grant(launch_grant),
    .pass_started(pass_started),
    .step_start(step_start),
    .step_entry(step_entry),
    .step_count(step_count),
    .step_pass_id(step_pass_id),
    .step_block(step_block),
    .step_busy(step_busy),
    .job_credit(job_credit),
    .job_send(job_send),
    .job_data(job_data)
  );

  // slices, each with its own clock gate, clamp and link registers; the job word and the pass
  // states come straight from dispatcher and timebase registers, which hold them from before
  // the pass starts until long after its first chip
  logic [3:0] slice_clk;
  logic [3:0] bc_valid;
  logic [3:0] bc_first;
  logic [31:0] bc_data [4];
  logic [3:0] pk_ready;
  logic [3:0] raw_job_ready;
  logic [3:0] raw_pk_valid;
  peak_t raw_pk_data [4];
  logic [3:0] raw_st_busy;
  logic [3:0] raw_st_hyp;
  logic [1:0] raw_scan_out [4];
  logic [3:0] job_ready;
  logic [3:0] slice_pk_valid;
  peak_t slice_pk_data [4];
  logic [3:0] slice_st_busy;
  logic [3:0] slice_st_hyp;
  logic [1:0] slice_scan_out [4];
  logic [3:0] merge_pk_valid;
  peak_t merge_pk_data [4];
  logic [3:0] merge_pk_ready;
  logic [3:0] link_quiet;

  // each slice's isolation enable is a register of its own beside that slice's clamps, fed by the power
  // controller's request
  logic [3:0] clamp_open;
  logic [10:0] scan_chain_out;
  assign drained = (&link_quiet) && !dispatch_busy;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    srch_iso u_iso (
      .clk(clk),
      .rst_n(core_rst_n),
      .request(iso_request),
      .test_mode(test_mode),
      .open(clamp_open[s])
    );

    srch_icg u_icg (
      .clk(clk),
      .enable(slice_clock_enable),
      .test_enable(scan_en),
      .gclk(slice_clk[s])
    );

    srch_clamp #(
      .WIDTH($bits(peak_t) + 6)
    ) u_clamp (
      .d({raw_scan_out[s], raw_st_hyp[s], raw_st_busy[s], raw_pk_data[s], raw_pk_valid[s], raw_job_ready[s]}),
      .open(clamp_open[s]),
      .q({slice_scan_out[s], slice_st_hyp[s], slice_st_busy[s], slice_pk_data[s], slice_pk_valid[s], job_ready[s]})
    );

    srch_slice_link u_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .slice_rst_n(slice_rst_n),
      .stream_valid(stream_valid),
      .stream_first(stream_first),
      .stream_data(stream_data),
      .bc_valid(bc_valid[s]),
      .bc_first(bc_first[s]),
      .bc_data(bc_data[s]),
      .job_send(job_send[s]),
      .job_credit(job_credit[s]),
      .job_ready(job_ready[s]),
      .pk_valid_in(slice_pk_valid[s]),
      .pk_data_in(slice_pk_data[s]),
      .pk_valid(merge_pk_valid[s]),
      .pk_data(merge_pk_data[s]),
      .pk_ready_in(merge_pk_ready[s]),
      .pk_ready(pk_ready[s]),
      .st_busy_in(slice_st_busy[s]),
      .st_hyp_in(slice_st_hyp[s]),
      .st_busy(st_busy[s]),
      .st_hyp(st_hyp[s]),
      .quiet(link_quiet[s])
    );

    assign scan_chain_out[3 + 2 * s +: 2] = slice_scan_out[s];
  end

  // the top's own chains end here once scan is inserted; every scan output is held low outside test mode by a kit
  // gate at its port, so that no unknown from a chain leaves the block in functional or sleep mode
  assign scan_chain_out[2:0] = 3'd0;

  srch_clamp #(
    .WIDTH(11)
  ) u_scan_gate (
    .d(scan_chain_out),
    .open(test_mode),
    .q(scan_out)
  );

  srch_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n),
    .bc_valid(bc_valid[0]),
    .bc_first(bc_first[0]),
    .bc_data(bc_data[0]),
    .bc_state(pass_state),
    .job_valid(job_send[0]),
    .job_data(job_data),
    .job_ready(raw_job_ready[0]),
    .pk_valid(raw_pk_valid[0]),
    .pk_data(raw_pk_data[0]),
    .pk_ready(pk_ready[0]),
    .st_busy(raw_st_busy[0]),
    .st_hyp(raw_st_hyp[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[4:3]),
    .scan_out(raw_scan_out[0])
  );

  srch_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n),
    .bc_valid(bc_valid[1]),
    .bc_first(bc_first[1]),
    .bc_data(bc_data[1]),
    .bc_state(pass_state),
    .job_valid(job_send[1]),
    .job_data(job_data),
    .job_ready(raw_job_ready[1]),
    .pk_valid(raw_pk_valid[1]),
    .pk_data(raw_pk_data[1]),
    .pk_ready(pk_ready[1]),
    .st_busy(raw_st_busy[1]),
    .st_hyp(raw_st_hyp[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:5]),
    .scan_out(raw_scan_out[1])
  );

  srch_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n),
    .bc_valid(bc_valid[2]),
    .bc_first(bc_first[2]),
    .bc_data(bc_data[2]),
    .bc_state(pass_state),
    .job_valid(job_send[2]),
    .job_data(job_data),
    .job_ready(raw_job_ready[2]),
    .pk_valid(raw_pk_valid[2]),
    .pk_data(raw_pk_data[2]),
    .pk_ready(pk_ready[2]),
    .st_busy(raw_st_busy[2]),
    .st_hyp(raw_st_hyp[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:7]),
    .scan_out(raw_scan_out[2])
  );

  srch_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n),
    .bc_valid(bc_valid[3]),
    .bc_first(bc_first[3]),
    .bc_data(bc_data[3]),
    .bc_state(pass_state),
    .job_valid(job_send[3]),
    .job_data(job_data),
    .job_ready(raw_job_ready[3]),
    .pk_valid(raw_pk_valid[3]),
    .pk_data(raw_pk_data[3]),
    .pk_ready(pk_ready[3]),
    .st_busy(raw_st_busy[3]),
    .st_hyp(raw_st_hyp[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[10:9]),
    .scan_out(raw_scan_out[3])
  );

  // peak merge, tracker and report output
  logic fscan_req;
  logic fscan_grant;
  logic fscan_valid;
  logic [6:0] fscan_index;
  finger_t fscan_entry;
  logic fscan_active;
  logic fassign_valid;
  logic [6:0] fassign_index;
  finger_t fassign_entry;
  logic fassign_done;
  logic merge_valid;
  logic [63:0] merge_data;
  logic merge_ready;
  logic track_valid;
  logic [63:0] track_data;
  logic track_ready;

  srch_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .pk_valid(merge_pk_valid),
    .pk_data(merge_pk_data),
    .pk_ready(merge_pk_ready),
    .search_start(search_start),
    .search_slot(search_slot),
    .search_user(search_user),
    .search_delay(search_delay),
    .search_jobs(search_jobs),
    .slot_free(slot_free),
    .search_done(search_done),
    .fscan_req(fscan_req),
    .fscan_grant(fscan_grant),
    .fscan_valid(fscan_valid),
    .fscan_index(fscan_index),
    .fscan_entry(fscan_entry),
    .fscan_active(fscan_active),
    .fassign_valid(fassign_valid),
    .fassign_index(fassign_index),
    .fassign_entry(fassign_entry),
    .fassign_done(fassign_done),
    .rpt_valid(merge_valid),
    .rpt_data(merge_data),
    .rpt_ready(merge_ready)
  );

  srch_track u_track (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(track_enable),
    .lock_threshold(lock_threshold),
    .block_ready(block_ready),
    .block_entry(block_entry),
    .block_count(block_count),
    .block_pending(block_pending),
    .block_hold(block_hold),
    .block_skipped(block_skipped),
    .replay_req(replay_req),
    .replay_carrier(replay_carrier),
    .replay_entry(replay_entry),
    .replay_grant(replay_grant),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_end(replay_end),
    .replay_state(replay_state),
    .user_req(track_user_req),
    .user_index(track_user_index),
    .user_valid(track_user_valid),
    .user_entry(track_user_entry),
    .fcmd_valid(fcmd_valid),
    .fcmd_op(fcmd_op),
    .fcmd_index(fcmd_index),
    .fcmd_wdata(fcmd_wdata),
    .fcmd_done(fcmd_done),
    .fcmd_rdata(fcmd_rdata),
    .active(active),
    .finger_lost(finger_lost),
    .fscan_req(fscan_req),
    .fscan_grant(fscan_grant),
    .fscan_valid(fscan_valid),
    .fscan_index(fscan_index),
    .fscan_entry(fscan_entry),
    .fscan_active(fscan_active),
    .fassign_valid(fassign_valid),
    .fassign_index(fassign_index),
    .fassign_entry(fassign_entry),
    .fassign_done(fassign_done),
    .rpt_valid(track_valid),
    .rpt_data(track_data),
    .rpt_ready(track_ready)
  );

  srch_report u_report (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .merge_ready(merge_ready),
    .track_valid(track_valid),
    .track_data(track_data),
    .track_ready(track_ready),
    .rpt_valid(report_valid),
    .rpt_data(report_data),
    .rpt_ready(report_ready)
  );

  srch_report_out u_report_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(report_valid),
    .in_data(report_data),
    .in_ready(report_ready),
    .out_valid(report_out_valid),
    .out_data(rpt_data),
    .out_ready(rpt_ready)
  );

endmodule

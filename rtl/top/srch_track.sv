module srch_track (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [23:0] lock_threshold,
  input  logic [1:0] block_ready,
  input  logic [2:0] block_entry [2],
  input  logic [16:0] block_count [2],
  output logic [1:0] block_pending,
  output logic block_hold,
  output logic block_skipped,
  output logic replay_req,
  output logic replay_carrier,
  output logic [2:0] replay_entry,
  input  logic replay_grant,
  input  logic replay_valid,
  input  logic [31:0] replay_data,
  input  logic replay_end,
  input  srch_pkg::code_state_t replay_state,
  output logic user_req,
  output logic [6:0] user_index,
  input  logic user_valid,
  input  srch_pkg::user_t user_entry,
  input  logic fcmd_valid,
  input  logic [1:0] fcmd_op,
  input  logic [6:0] fcmd_index,
  input  logic [63:0] fcmd_wdata,
  output logic fcmd_done,
  output logic [63:0] fcmd_rdata,
  output logic [127:0] active,
  output logic finger_lost,
  input  logic fscan_req,
  output logic fscan_grant,
  output logic fscan_valid,
  output logic [6:0] fscan_index,
  output srch_pkg::finger_t fscan_entry,
  output logic fscan_active,
  input  logic fassign_valid,
  input  logic [6:0] fassign_index,
  input  srch_pkg::finger_t fassign_entry,
  output logic fassign_done,
  output logic rpt_valid,
  output logic [63:0] rpt_data,
  input  logic rpt_ready
);

  import srch_pkg::*;

  localparam int SET_BITS = $clog2(TRACK_SETS);

  typedef enum logic [4:0] {
    IDLE,
    COMMAND,
    COMMAND_READ,
    COMMAND_DONE,
    SCAN_STREAM,
    SCAN_HOLD,
    GROUP,
    SEEK,
    SEEK_READ,
    FETCH,
    SLEW,
    REPLAY_WAIT,
    REPLAY,
    DRAIN,
    VISIT_READ,
    VISIT_SUM,
    VISIT_RULE,
    VISIT_WRITE
  } state_t;

  state_t state;

  logic ram_req;
  logic ram_write;
  logic [6:0] ram_address;
  logic [63:0] ram_wdata;
  finger_t ram_rdata;
  logic ram_rvalid;

  logic [1:0] waiting;
  logic [2:0] waiting_entry [2];
  logic [14:0] waiting_start [2];
  logic [1:0] skip;
  logic skip_second;
  logic block_active;
  logic block_carrier;
  logic [2:0] block_table_entry;
  logic [14:0] block_start;
  logic block_fresh;
  logic block_replayed;
  logic [41:0] block_lc;
  logic [14:0] block_pni;
  logic [14:0] block_pnq;
  logic last_carrier;
  logic next_carrier;
  logic start_block;
  logic group_possible;
  logic merge_served;
  logic command_pending;

  logic [7:0] cursor;
  logic [SET_BITS:0] set_count;
  logic [SET_BITS-1:0] visit;
  logic [6:0] set_index [TRACK_SETS];
  logic [TRACK_SETS-1:0] set_load;
  logic [TRACK_SETS-1:0] set_busy;
  logic [23:0] set_early [TRACK_SETS];
  logic [23:0] set_late [TRACK_SETS];

  logic slew_start;
  logic slew_done;
  logic [41:0] lc_mask;
  logic [14:0] pni_mask;
  logic [14:0] pnq_mask;
  logic code_load;
  code_state_t code_start;
  logic [41:0] lc_state;
  logic [14:0] pni_state;
  logic [14:0] pnq_state;
  logic [14:0] pn_count;

  logic [15:0] previous_half;
  logic [31:0] current_chip;
  logic window_valid;
  logic interpolate_valid;
  logic sum_valid;
  logic chip_valid;
  logic [8:0] chip_count;
  logic [8:0] chip;
  logic advance;

  logic [6:0] scan_address;
  logic [6:0] scan_index_read;
  logic scan_active_read;
  logic scan_valid_read;
  logic scan_valid;

  logic [23:0] early_energy;
  logic [23:0] late_energy;
  logic [24:0] total;
  logic signed [24:0] early_excess;
  logic signed [24:0] late_excess;
  logic move_earlier;
  logic move_later;
  logic below_lock;
  finger_t visited;
  finger_t updated;
  logic [1:0] misses;
  logic lost;
  logic out_free;

  srch_ram_1p #(
    .DEPTH(FINGERS),
    .WIDTH(64)
  ) u_finger_ram (
    .clk(clk),
    .rst_n(rst_n),
    .req(ram_req),
    .write(ram_write),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .rvalid(ram_rvalid)
  );

  // ready blocks, the latest of each carrier
  assign next_carrier = waiting[0] && waiting[1] ? !last_carrier : waiting[1];
  assign group_possible = enable && (block_active || |waiting);
  assign start_block = state == IDLE && !command_pending && !(fscan_req && !(merge_served && group_possible)) && group_possible && !block_active;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      skip[c] = enable && block_ready[c] && waiting[c] && !(start_block && next_carrier == 1'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!enable) begin
          waiting[c] <= 1'b0;
        end else if (block_ready[c]) begin
          waiting[c] <= 1'b1;
        end else if (start_block && next_carrier == 1'(c)) begin
          waiting[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (block_ready[c]) begin
        waiting_entry[c] <= block_entry[c];
        waiting_start[c] <= block_count[c][14:0];
      end
    end
  end

  // two carriers can skip in one cycle, so the second pulse follows a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_skipped <= 1'b0;
      skip_second <= 1'b0;
    end else begin
      block_skipped <= |skip || skip_second;
      skip_second <= &skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_carrier <= 1'b0;
      last_carrier <= 1'b1;
    end else begin
      if (start_block) begin
        block_active <= 1'b1;
        block_carrier <= next_carrier;
        last_carrier <= next_carrier;
      end else if (state == IDLE && !enable) begin
        block_active <= 1'b0;
      end else if ((state == SEEK && cursor[7] && set_count == '0) || (state == VISIT_WRITE && out_free && {1'b0, visit} == set_count - 1'b1 && cursor[7])) begin
        block_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_table_entry <= '0;
    end else if (start_block) begin
      block_table_entry <= waiting_entry[next_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      block_start <= waiting_start[next_carrier];
    end
  end

  assign block_pending = {block_active && block_carrier, block_active && !block_carrier};

  // the ring keeps the block's chips until its last group has replayed. A group is known to be
  // the last when its cursor has passed finger 127
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_fresh <= 1'b0;
      block_replayed <= 1'b0;
    end else begin
      block_fresh <= start_block;
      if (start_block) begin
        block_replayed <= 1'b0;
      end else if (state == REPLAY && replay_end && cursor[7]) begin
        block_replayed <= 1'b1;
      end
    end
  end

  assign block_hold = block_active && !block_replayed;

  // code states of the block, taken once in its first group, since the table entry is rewritten
  // when the samples reach the block 2,048 chips later
  always_ff @(posedge clk) begin
    if (block_fresh) begin
      block_lc <= replay_state.lc_state;
      block_pni <= replay_state.pni_state;
      block_pnq <= replay_state.pnq_state;
    end
  end

  // AHB commands arrive as a pulse and wait for the end of a group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (fcmd_valid) begin
      command_pending <= 1'b1;
    end else if (state == COMMAND_DONE) begin
      command_pending <= 1'b0;
    end
  end

  assign fcmd_done = state == COMMAND_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcmd_rdata <= '0;
    end else if (state == COMMAND_READ && ram_rvalid) begin
      fcmd_rdata <= ram_rdata;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      merge_served <= 1'b0;
      cursor <= '0;
      set_count <= '0;
      visit <= '0;
      scan_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (command_pending) begin
            state <= COMMAND;
          end else if (fscan_req && !(merge_served && group_possible)) begin
            state <= SCAN_STREAM;
            scan_address <= '0;
          end else if (group_possible) begin
            state <= GROUP;
            merge_served <= 1'b0;
            if (start_block) begin
              cursor <= '0;
            end
          end
        end
        COMMAND: begin
          if (fcmd_op == 2'd1) begin
            state <= COMMAND_READ;
          end else begin
            state <= COMMAND_DONE;
          end
        end
        COMMAND_READ: begin
          if (ram_rvalid) begin
            state <= COMMAND_DONE;
          end
        end
        COMMAND_DONE: begin
          state <= IDLE;
        end
        SCAN_STREAM: begin
          scan_address <= scan_address + 7'd1;
          if (scan_address == 7'd127) begin
            state <= SCAN_HOLD;
          end
        end
        SCAN_HOLD: begin
          if (!fscan_req) begin
            state <= IDLE;
            merge_served <= 1'b1;
          end
        end
        GROUP: begin
          state <= SEEK;
          set_count <= '0;
        end
        SEEK: begin
          if (cursor[7]) begin
            if (set_count == '0) begin
              state <= IDLE;
            end else begin
              state <= REPLAY_WAIT;
            end
          end else if (active[cursor[6:0]]) begin
            state <= SEEK_READ;
          end else begin
            cursor <= cursor + 8'd1;
          end
        end
        SEEK_READ: begin
          if (ram_rvalid) begin
            if (ram_rdata.carrier == block_carrier) begin
              state <= FETCH;
            end else begin
              state <= SEEK;
              cursor <= cursor + 8'd1;
            end
          end
        end
        FETCH: begin
          if (user_valid) begin
            state <= SLEW;
          end
        end
        SLEW: begin
          if (slew_done) begin
            cursor <= cursor + 8'd1;
            set_count <= set_count + 1'b1;
            if (set_count == (SET_BITS + 1)'(TRACK_SETS - 1)) begin
              state <= REPLAY_WAIT;
            end else begin
              state <= SEEK;
            end
          end
        end
        REPLAY_WAIT: begin
          if (replay_grant) begin
            state <= REPLAY;
          end
        end
        REPLAY: begin
          if (replay_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!window_valid && !interpolate_valid && !sum_valid && !chip_valid && set_busy == '0) begin
            state <= VISIT_READ;
            visit <= '0;
          end
        end
        VISIT_READ: begin
          state <= VISIT_SUM;
        end
        VISIT_SUM: begin
          state <= VISIT_RULE;
        end
        VISIT_RULE: begin
          state <= VISIT_WRITE;
        end
        VISIT_WRITE: begin
          if (out_free) begin
            visit <= visit + 1'b1;
            if ({1'b0, visit} == set_count - 1'b1) begin
              state <= IDLE;
            end else begin
              state <= VISIT_READ;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // finger table port
  always_comb begin
    ram_req = 1'b0;
    ram_write = 1'b0;
    ram_address = cursor[6:0];
    ram_wdata = fcmd_wdata;
    case (state)
      COMMAND: begin
        ram_req = fcmd_op == 2'd0 || fcmd_op == 2'd1;
        ram_write = fcmd_op == 2'd0;
        ram_address = fcmd_index;
      end
      // inactive entries are not read, since they may never have been written; the merge takes no data from them
      SCAN_STREAM: begin
        ram_req = active[scan_address];
        ram_address = scan_address;
      end
      SCAN_HOLD: begin
        ram_req = fassign_valid;
        ram_write = 1'b1;
        ram_address = fassign_index;
        ram_wdata = fassign_entry;
      end
      SEEK: begin
        ram_req = !cursor[7] && active[cursor[6:0]];
      end
      VISIT_READ: begin
        ram_req = 1'b1;
        ram_address = set_index[visit];
      end
      VISIT_WRITE: begin
        ram_req = out_free;
        ram_write = 1'b1;
        ram_address = set_index[visit];
        ram_wdata = updated;
      end
      default: begin
      end
    endcase
  end

  // active fingers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      if (state == COMMAND && fcmd_op == 2'd0) begin
        active[fcmd_index] <= 1'b1;
      end
      if (state == COMMAND && fcmd_op == 2'd2) begin
        active[fcmd_index] <= 1'b0;
      end
      if (state == SCAN_HOLD && fassign_valid) begin
        active[fassign_index] <= 1'b1;
      end
      if (state == VISIT_WRITE && out_free && lost) begin
        active[set_index[visit]] <= 1'b0;
      end
    end
  end

  // merge scan, entries two cycles behind their reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index_read <= '0;
      scan_active_read <= 1'b0;
      scan_valid_read <= 1'b0;
      fscan_index <= '0;
      fscan_active <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      scan_index_read <= scan_address;
      scan_active_read <= active[scan_address];
      scan_valid_read <= state == SCAN_STREAM;
      fscan_index <= scan_index_read;
      fscan_active <= scan_active_read;
      scan_valid <= scan_valid_read;
    end
  end

  assign fscan_grant = state == SCAN_STREAM || state == SCAN_HOLD;
  assign fscan_valid = fscan_grant && scan_valid;
  assign fscan_entry = ram_rdata;
  assign fassign_done = state == SCAN_HOLD && fassign_valid;

  // group setup: user entry, mask slew, one set per finger
  assign user_req = state == FETCH;
  assign user_index = ram_rdata.user;
  assign slew_start = state == FETCH && user_valid;

  srch_mask_slew u_slew (
    .clk(clk),
    .rst_n(rst_n),
    .start(slew_start),
    .user_mask(user_entry.mask),
    .delay(ram_rdata.position[13:3]),
    .done(slew_done),
    .lc_mask(lc_mask),
    .pni_mask(pni_mask),
    .pnq_mask(pnq_mask)
  );

  always_comb begin
    for (int k = 0; k < TRACK_SETS; k++) begin
      set_load[k] = state == SLEW && slew_done && set_count == (SET_BITS + 1)'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACK_SETS; k++) begin
      if (set_load[k]) begin
        set_index[k] <= cursor[6:0];
      end
    end
  end

  // system states, loaded while a group seeks its first finger, with the block's count so that
  // each set forms its inserted-zero phase at its load, and again at the grant
  assign code_load = (state == SEEK && set_count == '0) || (state == REPLAY_WAIT && replay_grant);

  always_comb begin
    code_start.pass_id = 2'd0;
    code_start.pn_count = block_start;
    code_start.pnq_state = block_pnq;
    code_start.pni_state = block_pni;
    code_start.lc_state = block_lc;
  end

  srch_code_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .load(code_load),
    .state_in(code_start),
    .advance(advance),
    .lc_state(lc_state),
    .pni_state(pni_state),
    .pnq_state(pnq_state),
    .pn_count(pn_count)
  );

  assign replay_req = state == REPLAY_WAIT;
  assign replay_carrier = block_carrier;
  assign replay_entry = block_table_entry;

  // replay window: the current chip and half chip 1 of the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_half <= '0;
      current_chip <= '0;
    end else if (replay_valid) begin
      previous_half <= {current_chip[31:24], current_chip[15:8]};
      current_chip <= replay_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      interpolate_valid <= 1'b0;
      sum_valid <= 1'b0;
      chip_valid <= 1'b0;
    end else begin
      window_valid <= replay_valid && state == REPLAY;
      interpolate_valid <= window_valid;
      sum_valid <= interpolate_valid;
      chip_valid <= sum_valid;
    end
  end

  // chip c of the block leaves the interpolators while the code of chip c - 1 is formed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (replay_grant && state == REPLAY_WAIT) begin
      chip_count <= '0;
    end else if (sum_valid) begin
      chip_count <= chip_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      chip <= chip_count - 9'd1;
    end
  end

  assign advance = sum_valid && chip_count != 9'd0;

  for (genvar k = 0; k < TRACK_SETS; k++) begin : g_set
    srch_track_set u_set (
      .clk(clk),
      .rst_n(rst_n),
      .load(set_load[k]),
      .position(ram_rdata.position),
      .antenna(ram_rdata.antenna),
      .lc_mask(lc_mask),
      .pni_mask(pni_mask),
      .pnq_mask(pnq_mask),
      .previous_half(previous_half),
      .current_chip(current_chip),
      .advance(advance),
      .shift(chip_valid),
      .chip(chip),
      .clear(replay_grant && state == REPLAY_WAIT),
      .lc_state(lc_state),
      .pni_state(pni_state),
      .pnq_state(pnq_state),
      .pn_count(pn_count),
      .busy(set_busy[k]),
      .early_energy(set_early[k]),
      .late_energy(set_late[k])
    );
  end

  // move rule, misses and release
  always_ff @(posedge clk) begin
    if (state == VISIT_READ) begin
      early_energy <= set_early[visit];
      late_energy <= set_late[visit];
    end
    if (state == VISIT_SUM) begin
      total <= {1'b0, early_energy} + {1'b0, late_energy};
      early_excess <= $signed({1'b0, early_energy}) - $signed({1'b0, late_energy});
      late_excess <= $signed({1'b0, late_energy}) - $signed({1'b0, early_energy});
    end
    if (state == VISIT_RULE) begin
      visited <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_earlier <= 1'b0;
      move_later <= 1'b0;
      below_lock <= 1'b0;
    end else if (state == VISIT_RULE) begin
      move_earlier <= early_excess > $signed({3'd0, total[24:3]});
      move_later <= late_excess > $signed({3'd0, total[24:3]});
      below_lock <= total < {1'b0, lock_threshold};
    end
  end

  assign misses = below_lock ? visited.misses + 2'(visited.misses != 2'd3) : 2'd0;
  assign lost = misses == 2'd3;

  always_comb begin
    updated = visited;
    updated.misses = misses;
    if (move_earlier && visited.position != 14'd0) begin
      updated.position = visited.position - 14'd1;
    end
    if (move_later && visited.position != 14'h3fff) begin
      updated.position = visited.position + 14'd1;
    end
  end

  // reports
  assign out_free = !rpt_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      finger_lost <= 1'b0;
    end else begin
      finger_lost <= state == VISIT_WRITE && out_free && lost;
      if (state == VISIT_WRITE && out_free) begin
        rpt_valid <= 1'b1;
        if (lost) begin
          rpt_data <= {RPT_LOST, updated.user, updated.carrier, updated.antenna, updated.position, set_index[visit], 30'd0};
        end else begin
          rpt_data <= {RPT_POSITION, updated.user, updated.carrier, updated.antenna, updated.position, set_index[visit], block_start[12:8], 1'b0, total[24] ? 24'hffffff : total[23:0]};
        end
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
    end
  end

endmodule

module srch_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] pk_valid,
  input  srch_pkg::peak_t pk_data [4],
  output logic [3:0] pk_ready,
  input  logic search_start,
  input  logic [1:0] search_slot,
  input  logic [6:0] search_user,
  input  logic [9:0] search_delay,
  input  logic [6:0] search_jobs,
  output logic [3:0] slot_free,
  output logic search_done,
  output logic fscan_req,
  input  logic fscan_grant,
  input  logic fscan_valid,
  input  logic [6:0] fscan_index,
  input  srch_pkg::finger_t fscan_entry,
  input  logic fscan_active,
  output logic fassign_valid,
  output logic [6:0] fassign_index,
  output srch_pkg::finger_t fassign_entry,
  input  logic fassign_done,
  output logic rpt_valid,
  output logic [63:0] rpt_data,
  input  logic rpt_ready
);

  import srch_pkg::*;

  localparam int OFFSET_BITS = $clog2(OFFSETS);
  localparam int DELAY_BITS = 6 + OFFSET_BITS;
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = 4;

  // delay is held relative to the window start, in half chips
  typedef struct packed {
    logic [27:0] energy;
    logic [DELAY_BITS-1:0] delay;
    logic antenna;
  } candidate_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    CHECK,
    SCAN,
    DECIDE,
    WRITE,
    REPORT_LOST,
    REPORT_ASSIGN,
    DONE
  } assign_state_t;

  peak_t queue [SLICES][QUEUE_DEPTH];
  logic [1:0] write_pointer [SLICES];
  logic [1:0] read_pointer [SLICES];
  logic [2:0] fill [SLICES];
  logic [1:0] turn;
  logic take;
  logic [1:0] take_slice;
  logic take_found;

  peak_t word;
  logic word_valid;
  logic [1:0] word_slot;
  logic [DELAY_BITS-1:0] window_delay;
  logic [11:0] word_delay;
  logic consume;

  logic [3:0] busy;
  logic [3:0] ending;
  logic [6:0] slot_user [SLOTS];
  logic [9:0] slot_start [SLOTS];
  logic [6:0] slot_remaining [SLOTS];

  candidate_t candidate [SLOTS][CANDIDATES];
  logic candidate_valid [SLOTS][CANDIDATES];
  logic insert_active;
  logic [1:0] insert_slot;
  logic [1:0] insert_step;
  candidate_t carry;
  logic carry_valid;
  logic rotate;
  logic [1:0] rotate_slot;
  candidate_t head;
  logic head_valid;
  logic carry_wins;
  candidate_t tail;
  logic tail_valid;

  assign_state_t state;
  logic [1:0] assign_slot;
  logic [6:0] assign_user;
  candidate_t current;
  logic [13:0] current_position;
  logic accepted_valid [CANDIDATES-1];
  logic [DELAY_BITS-1:0] accepted_delay [CANDIDATES-1];
  logic accepted_antenna [CANDIDATES-1];
  logic near_accepted;
  logic masked;
  logic free_found;
  logic [6:0] free_index;
  logic weak_found;
  logic [6:0] weak_index;
  finger_t weak_entry;
  logic scan_match;
  logic [14:0] scan_distance;
  logic replace;
  logic [6:0] target;
  finger_t new_entry;
  logic out_free;

  // peak queues
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (pk_valid[s]) begin
        queue[s][write_pointer[s]] <= pk_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        fill[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        write_pointer[s] <= write_pointer[s] + 2'(pk_valid[s]);
        read_pointer[s] <= read_pointer[s] + 2'(pk_ready[s]);
        fill[s] <= fill[s] + 3'(pk_valid[s]) - 3'(pk_ready[s]);
      end
    end
  end

  // slices in turn, one word whenever the word register is empty
  always_comb begin
    take_found = 1'b0;
    take_slice = turn;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (fill[2'(turn + 2'(i))] != 0) begin
        take_found = 1'b1;
        take_slice = 2'(turn + 2'(i));
      end
    end
  end

  assign take = take_found && !word_valid;

  always_comb begin
    pk_ready = '0;
    pk_ready[take_slice] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (take) begin
      turn <= take_slice + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= queue[take_slice][read_pointer[take_slice]];
    end
  end

  // word in report and candidate form
  assign word_slot = word.tag[7:6];
  assign window_delay = {word.tag[5:0], word.offset[OFFSET_BITS-1:0]};
  assign word_delay = {slot_start[word_slot], 1'b0} + 12'(window_delay);
  assign out_free = !rpt_valid || rpt_ready;

  // the assignment engine has the candidate lists and the output first
  assign consume = word_valid && (!insert_active || insert_step == 2'd3) && state != LOAD && (word.empty || (out_free && state != REPORT_LOST && state != REPORT_ASSIGN));

  // search slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ending <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_remaining[s] <= '0;
      end
    end else begin
      if (consume && word.last) begin
        slot_remaining[word_slot] <= slot_remaining[word_slot] - 7'd1;
        if (slot_remaining[word_slot] == 7'd1) begin
          ending[word_slot] <= 1'b1;
        end
      end
      if (state == DONE) begin
        busy[assign_slot] <= 1'b0;
        ending[assign_slot] <= 1'b0;
      end
      if (search_start) begin
        busy[search_slot] <= 1'b1;
        slot_remaining[search_slot] <= search_jobs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      slot_user[search_slot] <= search_user;
      slot_start[search_slot] <= search_delay;
    end
  end

  assign slot_free = ~busy;

  // insertion passes the new peak once round the slot's sorted list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_active <= 1'b0;
      insert_step <= '0;
    end else if (consume && !word.empty) begin
      insert_active <= 1'b1;
      insert_step <= '0;
    end else if (insert_active) begin
      insert_active <= insert_step != 2'd3;
      insert_step <= insert_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !word.empty) begin
      insert_slot <= word_slot;
    end
  end

  assign rotate_slot = insert_active ? insert_slot : assign_slot;
  assign head = candidate[rotate_slot][0];
  assign head_valid = candidate_valid[rotate_slot][0];
  assign carry_wins = carry_valid && (!head_valid || {carry.energy, ~carry.delay, ~carry.antenna} > {head.energy, ~head.delay, ~head.antenna});

  always_comb begin
    rotate = 1'b0;
    tail = head;
    tail_valid = 1'b0;
    if (insert_active) begin
      rotate = 1'b1;
      tail = carry_wins ? carry : head;
      tail_valid = carry_wins || head_valid;
    end else if (state == LOAD) begin
      rotate = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (consume && !word.empty) begin
      carry_valid <= 1'b1;
    end else if (insert_active && carry_wins) begin
      carry_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !word.empty) begin
      carry <= {word.energy, window_delay, word.antenna};
    end else if (insert_active && carry_wins) begin
      carry <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          candidate_valid[s][k] <= 1'b0;
        end
      end
    end else if (rotate) begin
      for (int k = 0; k < CANDIDATES - 1; k++) begin
        candidate_valid[rotate_slot][k] <= candidate_valid[rotate_slot][k + 1];
      end
      candidate_valid[rotate_slot][CANDIDATES - 1] <= tail_valid;
    end
  end

  // reset, since the rotation moves the unused entries of a slot through the ones in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          candidate[s][k] <= '0;
        end
      end
    end else if (rotate) begin
      for (int k = 0; k < CANDIDATES - 1; k++) begin
        candidate[rotate_slot][k] <= candidate[rotate_slot][k + 1];
      end
      candidate[rotate_slot][CANDIDATES - 1] <= tail;
    end
  end

  // assignment, one candidate per finger table scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      assign_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          for (int s = SLOTS - 1; s >= 0; s--) begin
            if (ending[s]) begin
              assign_slot <= 2'(s);
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          if (!insert_active) begin
            if (head_valid) begin
              state <= CHECK;
            end else begin
              state <= DONE;
            end
          end
        end
        CHECK: begin
          if (near_accepted) begin
            state <= LOAD;
          end else begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (fscan_grant && fscan_valid && fscan_index == 7'd127) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!masked && (free_found || (weak_found && current.energy[27:12] > weak_entry.energy))) begin
            state <= WRITE;
          end else begin
            state <= LOAD;
          end
        end
        WRITE: begin
          if (fassign_done) begin
            if (replace) begin
              state <= REPORT_LOST;
            end else begin
              state <= REPORT_ASSIGN;
            end
          end
        end
        REPORT_LOST: begin
          if (out_free) begin
            state <= REPORT_ASSIGN;
          end
        end
        REPORT_ASSIGN: begin
          if (out_free) begin
            state <= LOAD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign search_done = state == DONE;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      current <= head;
      assign_user <= slot_user[assign_slot];
    end
    if (state == CHECK) begin
      current_position <= {{slot_start[assign_slot], 1'b0} + 12'(current.delay), 2'b00};
    end
  end

  // accepted candidates of this search end
  always_comb begin
    near_accepted = 1'b0;
    for (int i = 0; i < CANDIDATES - 1; i++) begin
      if (accepted_valid[i] && accepted_antenna[i] == current.antenna) begin
        // one bit wider, so that the two ends of a full window are not taken as neighbours
        if ({1'b0, current.delay} - {1'b0, accepted_delay[i]} <= (DELAY_BITS + 1)'(2) || {1'b0, accepted_delay[i]} - {1'b0, current.delay} <= (DELAY_BITS + 1)'(2)) begin
          near_accepted = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        accepted_valid[i] <= 1'b0;
      end
    end else if (state == DONE) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        accepted_valid[i] <= 1'b0;
      end
    end else if (state == REPORT_ASSIGN && out_free) begin
      accepted_valid[0] <= 1'b1;
      for (int i = 1; i < CANDIDATES - 1; i++) begin
        accepted_valid[i] <= accepted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPORT_ASSIGN && out_free) begin
      accepted_delay[0] <= current.delay;
      accepted_antenna[0] <= current.antenna;
      for (int i = 1; i < CANDIDATES - 1; i++) begin
        accepted_delay[i] <= accepted_delay[i - 1];
        accepted_antenna[i] <= accepted_antenna[i - 1];
      end
    end
  end

  // finger table scan
  assign scan_distance = {1'b0, fscan_entry.position} - {1'b0, current_position};
  assign scan_match = fscan_active && fscan_entry.user == assign_user && fscan_entry.carrier == assign_slot[1] && fscan_entry.antenna == current.antenna && ($signed(scan_distance) <= 15'sd8 && $signed(scan_distance) >= -15'sd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked <= 1'b0;
      free_found <= 1'b0;
      weak_found <= 1'b0;
    end else if (state == CHECK) begin
      masked <= 1'b0;
      free_found <= 1'b0;
      weak_found <= 1'b0;
    end else if (state == SCAN && fscan_grant && fscan_valid) begin
      if (scan_match) begin
        masked <= 1'b1;
      end
      if (!fscan_active) begin
        free_found <= 1'b1;
      end
      if (fscan_active) begin
        weak_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN && fscan_grant && fscan_valid) begin
      if (!fscan_active && !free_found) begin
        free_index <= fscan_index;
      end
      if (fscan_active && (!weak_found || fscan_entry.energy < weak_entry.energy)) begin
        weak_index <= fscan_index;
        weak_entry <= fscan_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= 1'b0;
      target <= '0;
    end else if (state == DECIDE) begin
      replace <= !free_found;
      target <= free_found ? free_index : weak_index;
    end
  end

  // the table stays granted until the new entry is written
  assign fscan_req = state == SCAN || state == DECIDE || state == WRITE;

  always_comb begin
    new_entry = '0;
    new_entry.energy = current.energy[27:12];
    new_entry.position = current_position;
    new_entry.antenna = current.antenna;
    new_entry.carrier = assign_slot[1];
    new_entry.user = assign_user;
  end
  assign fassign_valid = state == WRITE;
  assign fassign_index = target;
  assign fassign_entry = new_entry;

  // report output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (state == REPORT_LOST && out_free) begin
      rpt_valid <= 1'b1;
      rpt_data <= {RPT_LOST, weak_entry.user, weak_entry.carrier, weak_entry.antenna, weak_entry.position, weak_index, 30'd0};
    end else if (state == REPORT_ASSIGN && out_free) begin
      rpt_valid <= 1'b1;
      rpt_data <= {RPT_ASSIGN, new_entry.user, new_entry.carrier, new_entry.antenna, new_entry.position, target, 14'd0, new_entry.energy};
    end else if (consume && !word.empty) begin
      rpt_valid <= 1'b1;
      rpt_data <= {RPT_PEAK, slot_user[word_slot], word_slot[1], word.antenna, word_delay, word.walsh, word.tag[12:8], word.energy};
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

endmodule

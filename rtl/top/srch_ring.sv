module srch_ring (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] queue_valid,
  input  logic [2:0] queue_depth [2],
  input  logic [38:0] queue_word [2],
  input  logic [16:0] queue_chip [2],
  input  logic [1:0] queue_restart,
  output logic [1:0] queue_pop,

  output logic [10:0] write_next [2],
  output logic [10:0] filled [2],
  output logic [1:0] block_ready,
  output logic [2:0] block_entry [2],
  output logic [16:0] block_count [2],

  input  logic prepared,
  input  logic launch_req,
  input  logic launch_carrier,
  input  logic [10:0] launch_start,
  input  logic [10:0] launch_length,
  output logic launch_grant,
  output logic prepare_window,
  output logic bubble,
  output logic [1:0] pass_valid,
  output logic [1:0] pass_first,
  output logic [31:0] corrected [2],

  input  logic replay_req,
  input  logic replay_carrier,
  input  logic [2:0] replay_entry,
  input  logic block_hold,
  output logic replay_grant,
  output logic replay_valid,
  output logic [31:0] replay_data,
  output logic replay_end,

  output logic [1:0] ecc_single,
  output logic [1:0] ecc_double
);

  localparam int WRITE_DEPTH = 3;
  localparam int WRITE_WAIT = 4096;
  localparam int PREPARE_CHIPS = 256;
  localparam int REPLAY_CHIPS = 262;
  localparam logic [10:0] FILLED_MAX = 11'd2047;
  localparam logic [16:0] PERIOD_CHIPS = 17'd98304;
  localparam logic [16:0] READY_OFFSET = 17'd261;

  // pass and replay readers
  logic pass_active;
  logic pass_carrier;
  logic pass_started;
  logic [10:0] pass_address;
  logic [10:0] pass_left;
  logic replay_active;
  logic replay_buffer;
  logic [10:0] replay_address;
  logic [8:0] replay_left;
  logic [1:0] write_now;
  logic [1:0] pass_read;
  logic [1:0] replay_read;
  logic pass_last;
  logic replay_last;

  for (genvar c = 0; c < 2; c++) begin : g_port
    logic pass_here;
    logic replay_here;
    logic overtake;
    logic hold_here;
    logic held;
    logic [12:0] wait_count;

    assign pass_here = pass_active && pass_carrier == 1'(c);
    assign replay_here = replay_active && replay_buffer == 1'(c);
    assign hold_here = block_hold && replay_carrier == 1'(c);

    // a write never overtakes the oldest chip that a prepared or running pass or a replay has
    // still to read; the queue then fills and smp_ready falls
    assign overtake = (pass_here && queue_chip[c][10:0] == pass_address)
                      || (replay_here && queue_chip[c][10:0] == replay_address)
                      || (prepared && launch_carrier == 1'(c) && queue_chip[c][10:0] == launch_start);

    // while a reader holds the buffer, writes wait for three queued words or a long wait of
    // the word at the head, and then take one cycle from the reader
    assign write_now[c] = queue_valid[c] && !overtake && !held
                          && (!(pass_here || replay_here) || queue_depth[c] >= 3'(WRITE_DEPTH) || wait_count == 13'(WRITE_WAIT));
    assign pass_read[c] = pass_active && pass_carrier == 1'(c) && !write_now[c];
    assign replay_read[c] = replay_active && replay_buffer == 1'(c) && !write_now[c];
    assign queue_pop[c] = write_now[c];

    // a tracker block keeps its chips from its first group until its last group has replayed,
    // so the write of chip 256 B + 2048 waits. The flag is set as the chip before it is written,
    // which keeps the compare off the write's own path
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else begin
        held <= hold_here && (held || (write_now[c] && queue_chip[c][10:0] == {replay_entry - 3'd1, 8'hff}));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (write_now[c] || !queue_valid[c]) begin
        wait_count <= '0;
      end else if (wait_count != 13'(WRITE_WAIT)) begin
        wait_count <= wait_count + 13'd1;
      end
    end
  end

  assign pass_last = (|pass_read) && pass_left == 11'd1;
  assign replay_last = (|replay_read) && replay_left == 9'd1;
  assign prepare_window = !pass_active || pass_left <= 11'(PREPARE_CHIPS);

  // a replay has the buffer before a pass on the same carrier
  assign replay_grant = replay_req && !replay_active && !(pass_active && pass_carrier == replay_carrier);
  assign launch_grant = launch_req && (!pass_active || pass_last)
                        && !(replay_req && replay_carrier == launch_carrier)
                        && !(replay_active && replay_buffer == launch_carrier);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble <= 1'b0;
    end else begin
      bubble <= pass_active && !(|pass_read);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_carrier <= 1'b0;
      pass_started <= 1'b0;
      pass_left <= '0;
    end else if (launch_grant) begin
      pass_active <= 1'b1;
      pass_carrier <= launch_carrier;
      pass_started <= 1'b0;
      pass_left <= launch_length;
    end else if (|pass_read) begin
      pass_active <= !pass_last;
      pass_started <= 1'b1;
      pass_left <= pass_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_grant) begin
      pass_address <= launch_start;
    end else if (|pass_read) begin
      pass_address <= pass_address + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_buffer <= 1'b0;
      replay_left <= '0;
    end else if (replay_grant) begin
      replay_active <= 1'b1;
      replay_buffer <= replay_carrier;
      replay_left <= 9'(REPLAY_CHIPS);
    end else if (|replay_read) begin
      replay_active <= !replay_last;
      replay_left <= replay_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_grant) begin
      replay_address <= {replay_entry, 8'd0};
    end else if (|replay_read) begin
      replay_address <= replay_address + 11'd1;
    end
  end

  // buffers, check and correction
  logic [1:0] ram_req;
  logic [10:0] ram_address [2];
  logic [38:0] ram_rdata [2];
  logic [1:0] ram_rvalid;
  logic [1:0] corrected_replay;
  logic [1:0] corrected_last;

  for (genvar c = 0; c < 2; c++) begin : g_buffer
    logic [38:0] read_word;
    logic read_valid;
    logic [3:0] tag_read;
    logic [3:0] tag_data;
    logic [31:0] decoded;
    logic single_error;
    logic double_error;
    logic [16:0] chip;
    logic [10:0] filled_next;

    assign ram_req[c] = write_now[c] || pass_read[c] || replay_read[c];
    assign ram_address[c] = write_now[c] ? queue_chip[c][10:0] : pass_read[c] ? pass_address : replay_address;
    assign read_word = ram_rdata[c];
    assign read_valid = ram_rvalid[c];

    // read tags {pass, first, replay, replay last} follow the wrapper's two cycles
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_read <= '0;
        tag_data <= '0;
      end else begin
        tag_read <= {pass_read[c], pass_read[c] && !pass_started, replay_read[c], replay_read[c] && replay_left == 9'd1};
        tag_data <= tag_read;
      end
    end

    srch_secded_dec u_dec (
      .word(read_word),
      .data(decoded),
      .single_error(single_error),
      .double_error(double_error)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_valid[c] <= 1'b0;
        pass_first[c] <= 1'b0;
        corrected_replay[c] <= 1'b0;
        corrected_last[c] <= 1'b0;
        ecc_single[c] <= 1'b0;
        ecc_double[c] <= 1'b0;
      end else begin
        pass_valid[c] <= tag_data[3];
        pass_first[c] <= tag_data[2];
        corrected_replay[c] <= tag_data[1];
        corrected_last[c] <= tag_data[0];
        ecc_single[c] <= read_valid && single_error;
        ecc_double[c] <= read_valid && double_error;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid) begin
        corrected[c] <= decoded;
      end
    end

    // written chips since time valid, and ready tracker blocks
    assign chip = queue_chip[c];
    assign filled_next = queue_restart[c] ? 11'd1 : (filled[c] == 11'd0 || filled[c] == FILLED_MAX) ? filled[c] : filled[c] + 11'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[c] <= '0;
        write_next[c] <= '0;
        block_ready[c] <= 1'b0;
      end else begin
        block_ready[c] <= write_now[c] && chip[7:0] == 8'd5 && filled_next >= 11'(REPLAY_CHIPS);
        if (write_now[c]) begin
          filled[c] <= filled_next;
          write_next[c] <= chip[10:0] + 11'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_now[c] && chip[7:0] == 8'd5) begin
        block_entry[c] <= chip[10:8] - 3'd1;
        block_count[c] <= (chip >= READY_OFFSET) ? chip - READY_OFFSET : chip + PERIOD_CHIPS - READY_OFFSET;
      end
    end
  end

  srch_ram_1p #(
    .DEPTH(2048),
    .WIDTH(39)
  ) u_ring0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(ram_req[0]),
    .write(write_now[0]),
    .addr(ram_address[0]),
    .wdata(queue_word[0]),
    .rdata(ram_rdata[0]),
    .rvalid(ram_rvalid[0])
  );

  srch_ram_1p #(
    .DEPTH(2048),
    .WIDTH(39)
  ) u_ring1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(ram_req[1]),
    .write(write_now[1]),
    .addr(ram_address[1]),
    .wdata(queue_word[1]),
    .rdata(ram_rdata[1]),
    .rvalid(ram_rvalid[1])
  );

  assign replay_valid = |corrected_replay;
  assign replay_data = corrected_replay[1] ? corrected[1] : corrected[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_end <= 1'b0;
    end else begin
      replay_end <= |corrected_last;
    end
  end

endmodule

module srch_profile (
  input  logic clk,
  input  logic rst_n,
  input  logic result_valid,
  input  logic [25:0] result_energy,
  input  logic [5:0] result_walsh,
  input  logic read_start,
  input  logic [1:0] read_slot,
  input  logic read_first,
  input  logic read_last,
  input  logic [27:0] threshold,
  input  logic [12:0] tag,
  input  logic pk_ready,
  output logic pk_valid,
  output srch_pkg::peak_t pk_data,
  output logic job_done,
  output logic st_hyp
);

  import srch_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);
  localparam int OFFSET_BITS = $clog2(OFFSETS);

  typedef struct packed {
    logic [1:0] slot;
    logic first;
    logic last;
  } symbol_t;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_FINISH,
    SCAN_DRAIN
  } scan_state_t;

  // symbols in the transform, in order
  symbol_t [1:0] symbols;
  logic symbol_write;
  logic symbol_read;
  symbol_t head;
  logic [LANE_BITS-1:0] lane;
  logic head_done;

  assign head = symbols[symbol_read];
  assign head_done = result_valid && lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (read_start) begin
      symbols[symbol_write] <= {read_slot, read_first, read_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      symbol_read <= 1'b0;
      lane <= '0;
    end else begin
      if (read_start) begin
        symbol_write <= !symbol_write;
      end
      if (result_valid) begin
        lane <= lane + 1'b1;
      end
      if (head_done) begin
        symbol_read <= !symbol_read;
      end
    end
  end

  // accumulation: read at the result, add two cycles later, write back the cycle after
  logic [2:0] add_valid;
  logic [1:0] add_first;
  logic [2:0] add_complete;
  logic [1:0][25:0] add_energy;
  logic [2:0][5:0] add_walsh;
  logic [2:0][LANE_BITS-1:0] add_lane;
  logic [2:0][1:0] add_slot;
  logic [27:0] sum;
  logic accumulate_read;
  logic accumulate_write;

  assign accumulate_read = result_valid && !head.first;
  assign accumulate_write = add_valid[2];
  assign st_hyp = add_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
      add_first <= '0;
      add_complete <= '0;
      add_lane <= '0;
      add_slot <= '0;
    end else begin
      add_valid <= {add_valid[1:0], result_valid};
      add_first <= {add_first[0], head.first};
      add_complete <= {add_complete[1:0], head_done && head.last};
      add_lane <= {add_lane[1:0], lane};
      add_slot <= {add_slot[1:0], head.slot};
    end
  end

  always_ff @(posedge clk) begin
    add_energy <= {add_energy[0], result_energy};
    add_walsh <= {add_walsh[1:0], result_walsh};
  end

  logic [63:0] profile_rdata;

  always_ff @(posedge clk) begin
    if (add_valid[1]) begin
      sum <= (add_first[1] ? 28'd0 : profile_rdata[27:0]) + 28'(add_energy[1]);
    end
  end

  // peak scan of a finished job, one entry at a time whenever accumulation leaves the port free
  scan_state_t scan_state;
  logic [1:0] scan_slot;
  logic [3:0] complete;
  logic scan_antenna;
  logic [OFFSET_BITS-1:0] scan_offset;
  logic scan_read;
  logic [1:0] scan_data;
  logic [27:0] previous_energy;
  logic [27:0] current_energy;
  logic [5:0] current_walsh;
  logic [27:0] read_energy;
  logic [5:0] read_walsh;
  logic [27:0] scan_threshold;
  logic last_offset;
  logic peak_previous;
  logic peak_read;
  peak_t found;
  peak_t pending;
  logic pending_valid;
  peak_t send;
  logic send_valid;
  logic [2:0] credits;
  logic transfer;

  assign scan_read = scan_state == SCAN_READ && !accumulate_read && !accumulate_write && !send_valid;
  assign read_energy = profile_rdata[27:0];
  assign read_walsh = profile_rdata[33:28];
  assign scan_threshold = threshold;
  assign last_offset = scan_offset == OFFSET_BITS'(OFFSETS - 1);

  // offset k - 1 is decided when offset k arrives, and the last offset of an antenna at once
  assign peak_previous = scan_offset != '0
                         && current_energy > scan_threshold
                         && (scan_offset == OFFSET_BITS'(1) || current_energy > previous_energy)
                         && current_energy >= read_energy;
  assign peak_read = last_offset && read_energy > scan_threshold && read_energy > current_energy;

  always_comb begin
    found = '0;
    found.tag = tag;
    found.antenna = scan_antenna;
    if (peak_previous) begin
      found.energy = current_energy;
      found.walsh = current_walsh;
      found.offset = 3'(scan_offset - 1'b1);
    end else begin
      found.energy = read_energy;
      found.walsh = read_walsh;
      found.offset = 3'(scan_offset);
    end
  end

  assign transfer = send_valid && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_slot <= '0;
      complete <= '0;
      scan_antenna <= 1'b0;
      scan_offset <= '0;
      scan_data <= '0;
      pending_valid <= 1'b0;
      send_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      scan_data <= {scan_data[0], scan_read};
      job_done <= 1'b0;
      if (add_valid[2] && add_complete[2]) begin
        complete[add_slot[2]] <= 1'b1;
      end
      if (transfer) begin
        send_valid <= 1'b0;
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (complete[scan_slot]) begin
            scan_state <= SCAN_READ;
            scan_antenna <= 1'b0;
            scan_offset <= '0;
          end
        end
        SCAN_READ: begin
          if (scan_read) begin
            scan_state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (scan_data[1]) begin
            if (peak_previous || peak_read) begin
              pending_valid <= 1'b1;
              if (pending_valid) begin
                send_valid <= 1'b1;
              end
            end
            scan_offset <= scan_offset + 1'b1;
            if (!last_offset) begin
              scan_state <= SCAN_READ;
            end else if (!scan_antenna) begin
              scan_antenna <= 1'b1;
              scan_state <= SCAN_READ;
            end else begin
              scan_state <= SCAN_FINISH;
            end
          end
        end
        SCAN_FINISH: begin
          if (!send_valid) begin
            send_valid <= 1'b1;
            pending_valid <= 1'b0;
            scan_state <= SCAN_DRAIN;
          end
        end
        default: begin
          if (transfer) begin
            job_done <= 1'b1;
            complete[scan_slot] <= 1'b0;
            scan_slot <= scan_slot + 2'd1;
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_data[1]) begin
      previous_energy <= current_energy;
      current_energy <= read_energy;
      current_walsh <= read_walsh;
    end
    if (scan_state == SCAN_WAIT && scan_data[1] && (peak_previous || peak_read)) begin
      pending <= found;
      if (pending_valid) begin
        send <= pending;
      end
    end
    if (scan_state == SCAN_FINISH && !send_valid) begin
      if (pending_valid) begin
        send <= pending;
        send.last <= 1'b1;
      end else begin
        send <= '0;
        send.tag <= tag;
        send.empty <= 1'b1;
        send.last <= 1'b1;
      end
    end
  end

  // peak link on credit, four words after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      pk_valid <= 1'b0;
      pk_data <= '0;
    end else begin
      credits <= credits + 3'(pk_ready) - 3'(transfer);
      pk_valid <= transfer;
      if (transfer) begin
        pk_data <= send;
      end
    end
  end

  // entry LANES slot + lane holds the Walsh index in bits 33:28 and the energy in bits 27:0
  srch_ram_1p #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_profile (
    .clk(clk),
    .rst_n(rst_n),
    .req(accumulate_read || accumulate_write || scan_read),
    .write(accumulate_write),
    .addr(accumulate_write ? 8'({add_slot[2], add_lane[2]}) : accumulate_read ? 8'({head.slot, lane}) : 8'({scan_slot, scan_antenna, scan_offset})),
    .wdata(64'({add_walsh[2], sum})),
    .rdata(profile_rdata),
    .rvalid()
  );

`ifndef SYNTHESIS
  // the slice's reset comes from a register of the power controller, which holds any value until the core reset
  // has reached it, so the credit count means nothing until the slice's first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= 3'd4);

  // a later job neither touches the profile region nor changes the threshold and tag of the job under scan
  logic scanned;
  logic [40:0] scanned_context;

  always @(posedge clk) begin
    scanned <= scan_state != SCAN_IDLE;
    scanned_context <= {threshold, tag};
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   scan_state == SCAN_IDLE || !(accumulate_read && head.slot == scan_slot) && !(accumulate_write && add_slot[2] == scan_slot));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !scanned || scan_state == SCAN_IDLE || {threshold, tag} == scanned_context);
`endif

endmodule

module srch_walsh_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic walsh_valid,
  input  logic [srch_pkg::LANES-1:0][7:0] walsh_i,
  input  logic [srch_pkg::LANES-1:0][7:0] walsh_q,
  input  logic [1:0] word_slot,
  input  logic [3:0] word_index,
  input  logic symbol_end,
  input  logic symbol_first,
  input  logic symbol_last,
  input  logic [1:0] slot,
  output logic fht_valid,
  output logic [srch_pkg::POINTS-1:0][7:0] fht_i,
  output logic [srch_pkg::POINTS-1:0][7:0] fht_q,
  output logic read_start,
  output logic [1:0] read_slot,
  output logic read_first,
  output logic read_last,
  output logic st_busy
);

  import srch_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);
  localparam int HALVES = 4 / POINTS;

  // the word at address 16 lane + q holds Walsh chips 4q to 4q + 3 of the lane, chip 4q + p in bits 16p + 15 to 16p, Q above I
  logic [LANES-1:0][47:0] staging;
  logic [LANES-1:0][63:0] words;
  logic load;

  logic writing;
  logic [LANE_BITS-1:0] write_lane;
  logic [3:0] write_word;
  logic write_bank;
  logic write_end;
  logic [1:0] write_slot;
  logic write_first;
  logic write_last;
  logic bank_select;
  logic write_done;

  logic reading;
  logic [LANE_BITS-1:0] read_lane;
  logic [3:0] read_word;
  logic read_half;
  logic read_bank;
  logic read_request;
  logic read_done;
  logic [1:0] feed_valid;
  logic [1:0] feed_half;
  logic [1:0] feed_bank;

  logic [1:0] bank_request;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][63:0] bank_rdata;
  logic [63:0] read_word_data;
  logic [31:0] half_data;

  // lane staging
  assign load = walsh_valid && word_slot == 2'd3;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging
    always_ff @(posedge clk) begin
      if (walsh_valid && !load) begin
        staging[lane] <= {walsh_q[lane], walsh_i[lane], staging[lane][47:16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] <= {walsh_q[lane], walsh_i[lane], staging[lane]};
      end
    end else if (writing) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        words[lane] <= words[lane+1];
      end
    end
  end

  // one word a cycle into the bank of the symbol
  assign write_done = writing && write_lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_lane <= '0;
      write_word <= '0;
      write_bank <= 1'b0;
      write_end <= 1'b0;
      write_slot <= '0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      bank_select <= 1'b0;
    end else begin
      if (load) begin
        writing <= 1'b1;
        write_lane <= '0;
        write_word <= word_index;
        write_bank <= bank_select;
        write_end <= symbol_end;
        write_slot <= slot;
        write_first <= symbol_first;
        write_last <= symbol_last;
        bank_select <= bank_select ^ symbol_end;
      end else if (write_done) begin
        writing <= 1'b0;
      end else if (writing) begin
        write_lane <= write_lane + 1'b1;
      end
    end
  end

  // transform reads of a whole symbol, lane by lane, from the cycle after its last write
  assign read_request = reading && (HALVES == 1 || !read_half);
  assign read_done = reading && read_lane == LANE_BITS'(LANES - 1) && read_word == 4'd15 && (HALVES == 1 || read_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      read_slot <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      reading <= 1'b0;
      read_lane <= '0;
      read_word <= '0;
      read_half <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_start <= write_done && write_end;
      if (write_done && write_end) begin
        read_slot <= write_slot;
        read_first <= write_first;
        read_last <= write_last;
        read_bank <= write_bank;
        reading <= 1'b1;
        read_lane <= '0;
        read_word <= '0;
        read_half <= 1'b0;
      end else if (read_done) begin
        reading <= 1'b0;
      end else if (reading) begin
        read_half <= HALVES == 2 && !read_half;
        if (HALVES == 1 || read_half) begin
          read_word <= read_word + 4'd1;
          if (read_word == 4'd15) begin
            read_lane <= read_lane + 1'b1;
          end
        end
      end
    end
  end

  // a job is busy from the first read of its first symbol to the last read of its last symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
    end else if (write_done && write_end && write_first) begin
      st_busy <= 1'b1;
    end else if (read_done && read_last) begin
      st_busy <= 1'b0;
    end
  end

  // banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = writing && write_bank == bank[0];
      bank_request[bank] = bank_write[bank] || (read_request && read_bank == bank[0]);
      bank_address[bank] = bank_write[bank] ? 8'({write_lane, write_word}) : 8'({read_lane, read_word});
    end
  end

  srch_ram_1p #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_walsh0 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_request[0]),
    .write(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(words[0]),
    .rdata(bank_rdata[0]),
    .rvalid()
  );

  srch_ram_1p #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_walsh1 (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_request[1]),
    .write(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(words[0]),
    .rdata(bank_rdata[1]),
    .rvalid()
  );

  // read data to the transform, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
      feed_half <= '0;
      feed_bank <= '0;
    end else begin
      feed_valid <= {feed_valid[0], reading};
      feed_half <= {feed_half[0], read_half};
      feed_bank <= {feed_bank[0], read_bank};
    end
  end

  assign read_word_data = feed_bank[1] ? bank_rdata[1] : bank_rdata[0];
  assign half_data = feed_half[1] ? read_word_data[63:32] : read_word_data[31:0];
  assign fht_valid = feed_valid[1];

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      if (HALVES == 1) begin
        fht_i[point] = read_word_data[16 * point +: 8];
        fht_q[point] = read_word_data[16 * point + 8 +: 8];
      end else begin
        fht_i[point] = half_data[16 * point +: 8];
        fht_q[point] = half_data[16 * point + 8 +: 8];
      end
    end
  end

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

  // the writer and the transform never meet on one bank, and symbols never wait for the transform
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(bank_write[0] && read_request && !read_bank));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(bank_write[1] && read_request && read_bank));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_done && write_end && reading && !read_done));
`endif

endmodule

module srch_track_set (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [13:0] position,
  input  logic antenna,
  input  logic [41:0] lc_mask,
  input  logic [14:0] pni_mask,
  input  logic [14:0] pnq_mask,
  input  logic [15:0] previous_half,
  input  logic [31:0] current_chip,
  input  logic advance,
  input  logic shift,
  input  logic [8:0] chip,
  input  logic clear,
  input  logic [41:0] lc_state,
  input  logic [14:0] pni_state,
  input  logic [14:0] pnq_state,
  input  logic [14:0] pn_count,
  output logic busy,
  output logic [23:0] early_energy,
  output logic [23:0] late_energy
);

  logic [2:0] fraction;
  logic [1:0] delay_phase;
  logic finger_antenna;
  logic code_i;
  logic code_q;

  logic signed [3:0] left_i;
  logic signed [3:0] left_q;
  logic signed [3:0] right_i;
  logic signed [3:0] right_q;
  logic signed [5:0] slope_i;
  logic signed [5:0] slope_q;
  logic signed [5:0] value_i;
  logic signed [5:0] value_q;
  logic signed [6:0] sum;
  logic signed [6:0] difference;
  logic signed [6:0] early_sum;
  logic signed [6:0] early_difference;

  logic [2:0] first_chip;
  logic [9:0] offset;
  logic in_window;
  logic walsh_start;
  logic walsh_end;
  logic signed [9:0] early_i;
  logic signed [9:0] early_q;
  logic signed [9:0] late_i;
  logic signed [9:0] late_q;
  logic signed [9:0] early_i_next;
  logic signed [9:0] early_q_next;
  logic signed [9:0] late_i_next;
  logic signed [9:0] late_q_next;

  logic signed [9:0] hold [4];
  logic [3:0] hold_valid;
  logic [3:0] hold_late;
  logic [8:0] magnitude;
  logic [2:0] square_valid;
  logic [2:0] square_late;
  logic [8:0] high_square;
  logic [8:0] cross_product;
  logic [7:0] low_square;
  logic [16:0] square;

  // finger fraction, Walsh phase and antenna
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= '0;
      delay_phase <= '0;
      finger_antenna <= 1'b0;
    end else if (load) begin
      fraction <= position[2:0];
      delay_phase <= position[4:3];
      finger_antenna <= antenna;
    end
  end

  // code of the chip at the accumulators, masks slewed by the finger's integer delay
  srch_code_out #(
    .RESET_MASKS(1'b1)
  ) u_code (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .lc_mask_in(lc_mask),
    .pni_mask_in(pni_mask),
    .pnq_mask_in(pnq_mask),
    .delay(position[13:3]),
    .advance(advance),
    .lc_state(lc_state),
    .pni_state(pni_state),
    .pnq_state(pnq_state),
    .pn_count(pn_count),
    .code_i(code_i),
    .code_q(code_q)
  );

  // half chips either side of the early point, half chip 2c - 1 or 2c
  always_ff @(posedge clk) begin
    if (fraction[2]) begin
      left_i <= finger_antenna ? current_chip[19:16] : current_chip[3:0];
      left_q <= finger_antenna ? current_chip[23:20] : current_chip[7:4];
      right_i <= finger_antenna ? current_chip[27:24] : current_chip[11:8];
      right_q <= finger_antenna ? current_chip[31:28] : current_chip[15:12];
    end else begin
      left_i <= finger_antenna ? previous_half[11:8] : previous_half[3:0];
      left_q <= finger_antenna ? previous_half[15:12] : previous_half[7:4];
      right_i <= finger_antenna ? current_chip[19:16] : current_chip[3:0];
      right_q <= finger_antenna ? current_chip[23:20] : current_chip[7:4];
    end
  end

  // interpolation, (4 - r) x[m] + r x[m + 1] as 4 x[m] + r (x[m + 1] - x[m])
  assign slope_i = 6'(right_i) - 6'(left_i);
  assign slope_q = 6'(right_q) - 6'(left_q);

  always_ff @(posedge clk) begin
    value_i <= {left_i, 2'b00} + (fraction[0] ? slope_i : 6'sd0) + (fraction[1] ? {slope_i[4:0], 1'b0} : 6'sd0);
    value_q <= {left_q, 2'b00} + (fraction[0] ? slope_q : 6'sd0) + (fraction[1] ? {slope_q[4:0], 1'b0} : 6'sd0);
  end

  // I + Q and I - Q serve all four code signs
  always_ff @(posedge clk) begin
    sum <= 7'(value_i) + 7'(value_q);
    difference <= 7'(value_i) - 7'(value_q);
  end

  // the late point of chip n is the early point of chip n + 1
  always_ff @(posedge clk) begin
    if (shift) begin
      early_sum <= sum;
      early_difference <= difference;
    end
  end

  // despreading and four-chip sums
  assign first_chip = delay_phase == 2'd0 ? 3'd4 : {1'b0, delay_phase};
  assign offset = {1'b0, chip} - {7'd0, first_chip};
  assign in_window = shift && offset[9:8] == 2'b00;
  assign walsh_start = offset[1:0] == 2'd0;
  assign walsh_end = in_window && offset[1:0] == 2'd3;

  function automatic logic signed [9:0] despread(input logic signed [9:0] base, input logic signed [6:0] operand, input logic negate);
    return negate ? base - 10'(operand) : base + 10'(operand);
  endfunction

  assign early_i_next = despread(walsh_start ? 10'sd0 : early_i, code_i ^ code_q ? early_difference : early_sum, code_i);
  assign early_q_next = despread(walsh_start ? 10'sd0 : early_q, code_i ^ code_q ? early_sum : early_difference, !code_q);
  assign late_i_next = despread(walsh_start ? 10'sd0 : late_i, code_i ^ code_q ? difference : sum, code_i);
  assign late_q_next = despread(walsh_start ? 10'sd0 : late_q, code_i ^ code_q ? sum : difference, !code_q);

  always_ff @(posedge clk) begin
    if (in_window) begin
      early_i <= early_i_next;
      early_q <= early_q_next;
      late_i <= late_i_next;
      late_q <= late_q_next;
    end
  end

  // one squarer in turn for early I, early Q, late I and late Q
  always_ff @(posedge clk) begin
    if (walsh_end) begin
      hold[0] <= early_i_next;
      hold[1] <= early_q_next;
      hold[2] <= late_i_next;
      hold[3] <= late_q_next;
    end else begin
      hold[0] <= hold[1];
      hold[1] <= hold[2];
      hold[2] <= hold[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_late <= '0;
      square_valid <= '0;
      square_late <= '0;
    end else begin
      hold_valid <= walsh_end ? 4'b1111 : {1'b0, hold_valid[3:1]};
      hold_late <= walsh_end ? 4'b1100 : {1'b0, hold_late[3:1]};
      square_valid <= {square_valid[1:0], hold_valid[0]};
      square_late <= {square_late[1:0], hold_late[0]};
    end
  end

  // squaring over two cycles, as (16 h + l)^2 with h below 17 and l below 16
  always_ff @(posedge clk) begin
    magnitude <= hold[0][9] ? 9'(-hold[0]) : hold[0][8:0];
    high_square <= magnitude[8:4] * magnitude[8:4];
    cross_product <= magnitude[8:4] * magnitude[3:0];
    low_square <= magnitude[3:0] * magnitude[3:0];
    square <= {high_square, 8'd0} + {3'd0, cross_product, 5'd0} + {9'd0, low_square};
  end

  // early and late energy
  always_ff @(posedge clk) begin
    if (clear) begin
      early_energy <= '0;
      late_energy <= '0;
    end else if (square_valid[2]) begin
      if (square_late[2]) begin
        late_energy <= late_energy + 24'(square);
      end else begin
        early_energy <= early_energy + 24'(square);
      end
    end
  end

  assign busy = |hold_valid || |square_valid;

endmodule

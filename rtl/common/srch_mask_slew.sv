module srch_mask_slew (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [41:0] user_mask,
  input  logic [10:0] delay,
  output logic done,
  output logic [41:0] lc_mask,
  output logic [14:0] pni_mask,
  output logic [14:0] pnq_mask
);

  import srch_pkg::*;

  // 32 steps a cycle keep the longest slew, 2047 chips, within 100 cycles
  localparam int JUMP = 32;

  // one slew step, a chip later
  function automatic logic [41:0] lc_step(input logic [41:0] mask);
    return (mask >> 1) ^ (mask[0] ? LC_SLEW : 42'd0);
  endfunction

  function automatic logic [14:0] pn_step(input logic [14:0] mask, input logic [14:0] slew);
    return (mask >> 1) ^ (mask[0] ? slew : 15'd0);
  endfunction

  // JUMP steps at once, bit i of the result being the parity of the mask bits that row i selects
  function automatic logic [41:0] lc_jump_row(input int row);
    logic [41:0] column;
    logic [41:0] result;
    result = '0;
    for (int j = 0; j < 42; j++) begin
      column = 42'd1 << j;
      for (int k = 0; k < JUMP; k++) begin
        column = lc_step(column);
      end
      result[j] = column[row];
    end
    return result;
  endfunction

  function automatic logic [14:0] pn_jump_row(input int row, input logic [14:0] slew);
    logic [14:0] column;
    logic [14:0] result;
    result = '0;
    for (int j = 0; j < 15; j++) begin
      column = 15'd1 << j;
      for (int k = 0; k < JUMP; k++) begin
        column = pn_step(column, slew);
      end
      result[j] = column[row];
    end
    return result;
  endfunction

  logic busy;
  logic [10:0] remaining;
  logic [41:0] lc_jumped;
  logic [14:0] pni_jumped;
  logic [14:0] pnq_jumped;
  logic jump;

  for (genvar i = 0; i < 42; i++) begin : g_lc_jump
    localparam logic [41:0] ROW = lc_jump_row(i);
    assign lc_jumped[i] = ^(lc_mask & ROW);
  end

  for (genvar i = 0; i < 15; i++) begin : g_pn_jump
    localparam logic [14:0] PNI_ROW = pn_jump_row(i, PNI_SLEW);
    localparam logic [14:0] PNQ_ROW = pn_jump_row(i, PNQ_SLEW);
    assign pni_jumped[i] = ^(pni_mask & PNI_ROW);
    assign pnq_jumped[i] = ^(pnq_mask & PNQ_ROW);
  end

  assign jump = remaining >= 11'(JUMP);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      remaining <= '0;
    end else begin
      done <= busy && remaining == 11'd0;
      if (start) begin
        busy <= 1'b1;
        remaining <= delay;
      end else if (busy) begin
        if (jump) begin
          remaining <= remaining - 11'(JUMP);
        end else if (remaining != 11'd0) begin
          remaining <= remaining - 11'd1;
        end else begin
          busy <= 1'b0;
        end
      end
    end
  end

  // masks
  always_ff @(posedge clk) begin
    if (start) begin
      lc_mask <= user_mask;
      pni_mask <= 15'd1;
      pnq_mask <= 15'd1;
    end else if (busy && jump) begin
      lc_mask <= lc_jumped;
      pni_mask <= pni_jumped;
      pnq_mask <= pnq_jumped;
    end else if (busy && remaining != 11'd0) begin
      lc_mask <= lc_step(lc_mask);
      pni_mask <= pn_step(pni_mask, PNI_SLEW);
      pnq_mask <= pn_step(pnq_mask, PNQ_SLEW);
    end
  end

endmodule

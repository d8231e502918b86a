module srch_code_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic chip_valid,
  input  logic chip_first,
  input  srch_pkg::code_state_t chip_state,
  input  logic slew_start,
  input  logic [41:0] slew_mask,
  input  logic [10:0] slew_delay,
  output logic slew_done,
  input  logic load,
  input  logic [10:0] delay,
  // a_I and a_Q of the chip that was at the chip inputs two cycles before
  output logic code_i,
  output logic code_q
);

  logic advance;
  logic [41:0] lc_state;
  logic [14:0] pni_state;
  logic [14:0] pnq_state;
  logic [14:0] pn_count;
  logic [41:0] lc_mask;
  logic [14:0] pni_mask;
  logic [14:0] pnq_mask;

  assign advance = chip_valid && !chip_first;

  srch_code_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .load(chip_valid && chip_first),
    .state_in(chip_state),
    .advance(advance),
    .lc_state(lc_state),
    .pni_state(pni_state),
    .pnq_state(pnq_state),
    .pn_count(pn_count)
  );

  srch_mask_slew u_slew (
    .clk(clk),
    .rst_n(rst_n),
    .start(slew_start),
    .user_mask(slew_mask),
    .delay(slew_delay),
    .done(slew_done),
    .lc_mask(lc_mask),
    .pni_mask(pni_mask),
    .pnq_mask(pnq_mask)
  );

  srch_code_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .lc_mask_in(lc_mask),
    .pni_mask_in(pni_mask),
    .pnq_mask_in(pnq_mask),
    .delay(delay),
    .advance(advance),
    .lc_state(lc_state),
    .pni_state(pni_state),
    .pnq_state(pnq_state),
    .pn_count(pn_count),
    .code_i(code_i),
    .code_q(code_q)
  );

endmodule

module srch_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic bc_valid,
  input  logic bc_first,
  input  logic [31:0] bc_data,
  input  srch_pkg::code_state_t bc_state,
  input  logic job_valid,
  input  srch_pkg::job_t job_data,
  output logic job_ready,
  output logic pk_valid,
  output srch_pkg::peak_t pk_data,
  input  logic pk_ready,
  output logic st_busy,
  output logic st_hyp,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  import srch_pkg::*;

  // port registers
  logic chip_valid;
  logic chip_first;
  logic [31:0] chip_data;
  code_state_t chip_state;
  logic pk_ready_in;
  logic job_valid_in;
  job_t job_data_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      pk_ready_in <= 1'b0;
      job_valid_in <= 1'b0;
    end else begin
      chip_valid <= bc_valid;
      chip_first <= bc_first;
      pk_ready_in <= pk_ready;
      job_valid_in <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    chip_data <= bc_data;
    chip_state <= bc_state;
    job_data_in <= job_data;
  end

  // chip sequencing and code
  logic slew_start;
  logic [41:0] slew_mask;
  logic [10:0] slew_delay;
  logic slew_done;
  logic code_valid;
  logic code_first;
  logic code_last;
  logic [1:0] code_slot;
  logic [10:0] code_delay;
  logic code_i;
  logic code_q;
  logic [27:0] threshold;
  logic [12:0] tag;
  logic job_done;

  srch_job_ctrl u_job (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid_in),
    .job_data(job_data_in),
    .chip_valid(chip_valid),
    .chip_first(chip_first),
    .chip_pass(chip_state.pass_id),
    .slew_done(slew_done),
    .job_done(job_done),
    .job_ready(job_ready),
    .slew_start(slew_start),
    .slew_mask(slew_mask),
    .slew_delay(slew_delay),
    .code_valid(code_valid),
    .code_first(code_first),
    .code_last(code_last),
    .code_slot(code_slot),
    .code_delay(code_delay),
    .threshold(threshold),
    .tag(tag)
  );

  srch_code_gen u_code (
    .clk(clk),
    .rst_n(rst_n),
    .chip_valid(chip_valid),
    .chip_first(chip_first),
    .chip_state(chip_state),
    .slew_start(slew_start),
    .slew_mask(slew_mask),
    .slew_delay(slew_delay),
    .slew_done(slew_done),
    .load(code_valid && code_first),
    .delay(code_delay),
    .code_i(code_i),
    .code_q(code_q)
  );

  // despreading and Walsh chips
  logic walsh_valid;
  logic [LANES-1:0][7:0] walsh_i;
  logic [LANES-1:0][7:0] walsh_q;
  logic [1:0] word_slot;
  logic [3:0] word_index;
  logic symbol_end;
  logic symbol_first;
  logic symbol_last;
  logic [1:0] walsh_slot;

  srch_despread u_despread (
    .clk(clk),
    .rst_n(rst_n),
    .chip_valid(chip_valid),
    .chip_data(chip_data),
    .code_valid(code_valid),
    .code_first(code_first),
    .code_last(code_last),
    .code_slot(code_slot),
    .code_i(code_i),
    .code_q(code_q),
    .walsh_valid(walsh_valid),
    .walsh_i(walsh_i),
    .walsh_q(walsh_q),
    .word_slot(word_slot),
    .word_index(word_index),
    .symbol_end(symbol_end),
    .symbol_first(symbol_first),
    .symbol_last(symbol_last),
    .slot(walsh_slot)
  );

  logic fht_valid;
  logic [POINTS-1:0][7:0] fht_i;
  logic [POINTS-1:0][7:0] fht_q;
  logic read_start;
  logic [1:0] read_slot;
  logic read_first;
  logic read_last;

  srch_walsh_ctrl u_walsh (
    .clk(clk),
    .rst_n(rst_n),
    .walsh_valid(walsh_valid),
    .walsh_i(walsh_i),
    .walsh_q(walsh_q),
    .word_slot(word_slot),
    .word_index(word_index),
    .symbol_end(symbol_end),
    .symbol_first(symbol_first),
    .symbol_last(symbol_last),
    .slot(walsh_slot),
    .fht_valid(fht_valid),
    .fht_i(fht_i),
    .fht_q(fht_q),
    .read_start(read_start),
    .read_slot(read_slot),
    .read_first(read_first),
    .read_last(read_last),
    .st_busy(st_busy)
  );

  // transform, energy and profile
  logic point_valid;
  logic [POINTS-1:0][13:0] point_i;
  logic [POINTS-1:0][13:0] point_q;
  logic result_valid;
  logic [25:0] result_energy;
  logic [5:0] result_walsh;

  srch_fht u_fht (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(fht_valid),
    .in_i(fht_i),
    .in_q(fht_q),
    .out_valid(point_valid),
    .out_i(point_i),
    .out_q(point_q)
  );

  srch_energy u_energy (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(point_valid),
    .in_i(point_i),
    .in_q(point_q),
    .result_valid(result_valid),
    .result_energy(result_energy),
    .result_walsh(result_walsh)
  );

  srch_profile u_profile_unit (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result_energy(result_energy),
    .result_walsh(result_walsh),
    .read_start(read_start),
    .read_slot(read_slot),
    .read_first(read_first),
    .read_last(read_last),
    .threshold(threshold),
    .tag(tag),
    .pk_ready(pk_ready_in),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .job_done(job_done),
    .st_hyp(st_hyp)
  );

  // chains are stitched after placement
  assign scan_out = 2'b00;

endmodule

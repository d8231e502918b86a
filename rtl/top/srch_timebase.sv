module srch_timebase
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic chip_valid,
  input  logic chip_sync,
  input  logic [16:0] chip_count,
  output logic chip_restart,

  input  logic [41:0] lc_next,
  input  logic lc_arm,
  output logic time_valid,

  input  logic [2:0] replay_entry,
  output code_state_t replay_state,

  input  logic step_start,
  input  logic [2:0] step_entry,
  input  logic [7:0] step_count,
  input  logic [1:0] step_pass_id,
  output logic [4:0] step_block,
  output logic step_busy,
  output code_state_t pass_state
);

  localparam int FAST_STEPS = 8;

  function automatic logic [41:0] lc_step(logic [41:0] state);
    return {^(state & LC_TAPS), state[41:1]};
  endfunction

  function automatic logic [14:0] pn_step(logic [14:0] state, logic [14:0] taps);
    return {^(state & taps), state[14:1]};
  endfunction

  logic [41:0] lc;
  logic [14:0] pni;
  logic [14:0] pnq;
  logic armed;
  logic [41:0] chip_lc;
  logic [14:0] chip_pni;
  logic [14:0] chip_pnq;

  // states of the accepted chip
  assign chip_restart = chip_valid && chip_sync && armed;
  assign chip_lc = (chip_sync && armed) ? lc_next : lc;
  assign chip_pni = chip_sync ? PNI_START : pni;
  assign chip_pnq = chip_sync ? PNQ_START : pnq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc <= '0;
      pni <= PNI_START;
      pnq <= PNQ_START;
      armed <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      if (chip_restart) begin
        armed <= 1'b0;
      end else if (lc_arm) begin
        armed <= 1'b1;
      end

      if (chip_restart) begin
        time_valid <= 1'b1;
      end

      // the short pn holds from count 32767 to count 0
      if (chip_valid) begin
        lc <= lc_step(chip_lc);
        if (chip_count[14:0] == 15'h7fff) begin
          pni <= chip_pni;
          pnq <= chip_pnq;
        end else begin
          pni <= pn_step(chip_pni, PNI_TAPS);
          pnq <= pn_step(chip_pnq, PNQ_TAPS);
        end
      end
    end
  end

  // block table
  logic [41:0] table_lc [8];
  logic [14:0] table_pni [8];
  logic [14:0] table_pnq [8];
  logic [3:0] table_count [8];

  always_ff @(posedge clk) begin
    if (chip_valid && chip_count[7:0] == 8'd0) begin
      table_lc[chip_count[10:8]] <= chip_lc;
      table_pni[chip_count[10:8]] <= chip_pni;
      table_pnq[chip_count[10:8]] <= chip_pnq;
      table_count[chip_count[10:8]] <= chip_count[14:11];
    end
  end

  assign replay_state.pass_id = 2'd0;
  assign replay_state.pn_count = {table_count[replay_entry], replay_entry, 8'd0};
  assign replay_state.pnq_state = table_pnq[replay_entry];
  assign replay_state.pni_state = table_pni[replay_entry];
  assign replay_state.lc_state = table_lc[replay_entry];

  // pass start states: a block entry stepped forward to the pass's first chip
  logic stepping;
  logic [7:0] steps_left;
  logic [41:0] fast_lc;
  logic [14:0] fast_pni;
  logic [14:0] fast_pnq;

  always_comb begin
    fast_lc = pass_state.lc_state;
    fast_pni = pass_state.pni_state;
    fast_pnq = pass_state.pnq_state;
    for (int i = 0; i < FAST_STEPS; i++) begin
      fast_lc = lc_step(fast_lc);
      fast_pni = pn_step(fast_pni, PNI_TAPS);
      fast_pnq = pn_step(fast_pnq, PNQ_TAPS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      steps_left <= '0;
    end else if (step_start) begin
      stepping <= 1'b1;
      steps_left <= step_count;
    end else if (steps_left >= 8'(FAST_STEPS)) begin
      steps_left <= steps_left - 8'(FAST_STEPS);
    end else if (steps_left != 8'd0) begin
      steps_left <= steps_left - 8'd1;
    end else begin
      stepping <= 1'b0;
    end
  end

  // a block never spans the short pn hold, so plain steps are exact here
  always_ff @(posedge clk) begin
    if (step_start) begin
      pass_state.pass_id <= step_pass_id;
      pass_state.pn_count <= {table_count[step_entry], step_entry, step_count};
      pass_state.pnq_state <= table_pnq[step_entry];
      pass_state.pni_state <= table_pni[step_entry];
      pass_state.lc_state <= table_lc[step_entry];
    end else if (steps_left >= 8'(FAST_STEPS)) begin
      pass_state.pnq_state <= fast_pnq;
      pass_state.pni_state <= fast_pni;
      pass_state.lc_state <= fast_lc;
    end else if (steps_left != 8'd0) begin
      pass_state.pnq_state <= pn_step(pass_state.pnq_state, PNQ_TAPS);
      pass_state.pni_state <= pn_step(pass_state.pni_state, PNI_TAPS);
      pass_state.lc_state <= lc_step(pass_state.lc_state);
    end
  end

  assign step_busy = step_start || stepping;

  // the pass block is kept with the pass states, since the job words can wait for credits until
  // the table entry holds a later block
  assign step_block = step_start ? {table_count[step_entry][1:0], step_entry} : pass_state.pn_count[12:8];

endmodule

module srch_code_step (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  srch_pkg::code_state_t state_in,
  input  logic advance,
  output logic [41:0] lc_state,
  output logic [14:0] pni_state,
  output logic [14:0] pnq_state,
  output logic [14:0] pn_count
);

  import srch_pkg::*;

  // the short pn holds over the inserted zero at count 32767
  logic pn_hold;

  assign pn_hold = &pn_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pn_count <= '0;
    end else if (load) begin
      pn_count <= state_in.pn_count;
    end else if (advance) begin
      pn_count <= pn_count + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lc_state <= state_in.lc_state;
      pni_state <= state_in.pni_state;
      pnq_state <= state_in.pnq_state;
    end else if (advance) begin
      lc_state <= {^(lc_state & LC_TAPS), lc_state[41:1]};
      if (!pn_hold) begin
        pni_state <= {^(pni_state & PNI_TAPS), pni_state[14:1]};
        pnq_state <= {^(pnq_state & PNQ_TAPS), pnq_state[14:1]};
      end
    end
  end

endmodule

module srch_code_out #(
  parameter bit RESET_MASKS = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [41:0] lc_mask_in,
  input  logic [14:0] pni_mask_in,
  input  logic [14:0] pnq_mask_in,
  input  logic [10:0] delay,
  input  logic advance,
  input  logic [41:0] lc_state,
  input  logic [14:0] pni_state,
  input  logic [14:0] pnq_state,
  input  logic [14:0] pn_count,
  // registered: the code of the chip on the state inputs, one cycle later
  output logic code_i,
  output logic code_q
);

  import srch_pkg::*;

  // inverse slew step, a chip earlier
  function automatic logic [14:0] pn_back(input logic [14:0] mask, input logic [14:0] slew);
    return ((mask ^ (mask[14] ? slew : 15'd0)) << 1) | 15'(mask[14]);
  endfunction

  logic [41:0] lc_mask;
  logic [14:0] pni_mask;
  logic [14:0] pnq_mask;
  logic [14:0] zero_count;
  logic early;

  logic [41:0] lc_now;
  logic [14:0] pni_now;
  logic [14:0] pnq_now;
  logic [14:0] zero_now;
  logic early_now;
  logic zero;
  logic wrap;
  logic lc_bit;
  logic pni_late;
  logic pni_early;
  logic pnq_late;
  logic pnq_early;
  logic pni_bit;
  logic pnq_bit;

  // masks of the current chip, straight from the inputs in the load cycle
  assign lc_now = load ? lc_mask_in : lc_mask;
  assign pni_now = load ? pni_mask_in : pni_mask;
  assign pnq_now = load ? pnq_mask_in : pnq_mask;
  assign zero_now = load ? 15'(delay) - 15'd1 : zero_count;
  assign early_now = load ? pn_count < 15'(delay) : early;

  // the delayed count is 32767 where the count equals d - 1
  assign zero = pn_count == zero_now;
  assign wrap = &pn_count;

  // both pn parities are formed and the early flag picks one, to keep the compare off the parity path
  assign lc_bit = ^(lc_now & lc_state);
  assign pni_late = ^(pni_now & pni_state);
  assign pnq_late = ^(pnq_now & pnq_state);
  assign pni_early = ^(pn_back(pni_now, PNI_SLEW) & pni_state);
  assign pnq_early = ^(pn_back(pnq_now, PNQ_SLEW) & pnq_state);
  assign pni_bit = early_now ? pni_early : pni_late;
  assign pnq_bit = early_now ? pnq_early : pnq_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_i <= 1'b0;
      code_q <= 1'b0;
      early <= 1'b0;
    end else begin
      code_i <= lc_bit ^ (pni_bit && !zero);
      code_q <= lc_bit ^ (pnq_bit && !zero);
      if (advance) begin
        if (wrap) begin
          early <= !(&zero_now);
        end else if (zero) begin
          early <= 1'b0;
        end else begin
          early <= early_now;
        end
      end else begin
        early <= early_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_count <= '0;
    end else if (load) begin
      zero_count <= zero_now;
    end
  end

  // the tracker resets the masks, since a set that never receives a finger still forms a code from them
  always_ff @(posedge clk) begin
    if (RESET_MASKS && !rst_n) begin
      lc_mask <= '0;
      pni_mask <= '0;
      pnq_mask <= '0;
    end else if (load) begin
      lc_mask <= lc_mask_in;
      pni_mask <= pni_mask_in;
      pnq_mask <= pnq_mask_in;
    end
  end

endmodule

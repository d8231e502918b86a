module srch_report_out (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [63:0] out_data,
  input  logic out_ready
);

  logic skid_valid;
  logic [63:0] skid_data;
  logic load;

  // placed in the south port band, so that rpt_ready drives only registers there; the ready that goes back to the
  // report unit is the skid entry's empty flag, a register
  assign in_ready = !skid_valid;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
    end else if (load) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        if (in_valid) begin
          out_data <= in_data;
        end
      end
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid entry loads in every cycle in which it is empty: it fills only in a cycle that loads it anyway, and it is
  // read only while full, so a load in any other cycle is never seen; rpt_ready then reaches the output stage's
  // registers alone, not the 64 skid enables (r15: rpt_ready to the skid registers -57.8 ps at SS after the tree)
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule

module srch_report (
  input  logic clk,
  input  logic rst_n,
  input  logic merge_valid,
  input  logic [63:0] merge_data,
  output logic merge_ready,
  input  logic track_valid,
  input  logic [63:0] track_data,
  output logic track_ready,
  output logic rpt_valid,
  output logic [63:0] rpt_data,
  input  logic rpt_ready
);

  logic hold_valid;
  logic [63:0] hold_data;
  logic prefer_track;
  logic grant_track;
  logic take;
  logic [63:0] take_data;
  logic drain;

  // round robin, merge first after reset
  assign grant_track = track_valid && (prefer_track || !merge_valid);

  // sources see only registered state here, so rpt_ready stops at this stage
  assign merge_ready = !hold_valid && !grant_track;
  assign track_ready = !hold_valid && grant_track;

  assign take = grant_track ? track_valid && track_ready : merge_valid && merge_ready;
  assign take_data = grant_track ? track_data : merge_data;
  assign drain = !rpt_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_track <= 1'b0;
    end else if (take) begin
      prefer_track <= !grant_track;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (drain) begin
      if (hold_valid) begin
        rpt_valid <= 1'b1;
        rpt_data <= hold_data;
      end else begin
        rpt_valid <= take;
        if (take) begin
          rpt_data <= take_data;
        end
      end
    end
  end

  // second entry, filled while the link stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (drain) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!drain && take) begin
      hold_data <= take_data;
    end
  end

endmodule

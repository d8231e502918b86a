module srch_slice_link
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic slice_rst_n,

  input  logic stream_valid,
  input  logic stream_first,
  input  logic [31:0] stream_data,
  output logic bc_valid,
  output logic bc_first,
  output logic [31:0] bc_data,

  input  logic job_send,
  output logic job_credit,
  input  logic job_ready,

  input  logic pk_valid_in,
  input  peak_t pk_data_in,
  output logic pk_valid,
  output peak_t pk_data,
  input  logic pk_ready_in,
  output logic pk_ready,

  input  logic st_busy_in,
  input  logic st_hyp_in,
  output logic st_busy,
  output logic st_hyp,

  output logic quiet
);

  localparam logic [1:0] SLICE_JOBS = 2'd2;

  // second broadcast stage and the peak credit toward the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      bc_valid <= stream_valid;
      bc_first <= stream_first;
      pk_ready <= pk_ready_in;
    end
  end

  always_ff @(posedge clk) begin
    bc_data <= stream_data;
  end

  // from the slice, after its clamp
  logic job_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_returned <= 1'b0;
      pk_valid <= 1'b0;
      st_busy <= 1'b0;
      st_hyp <= 1'b0;
    end else begin
      job_returned <= job_ready;
      pk_valid <= pk_valid_in;
      st_busy <= st_busy_in;
      st_hyp <= st_hyp_in;
    end
  end

  always_ff @(posedge clk) begin
    pk_data <= pk_data_in;
  end

  // job credits, and peak words still in the merge's queue
  logic [1:0] credits;
  logic [2:0] queued;

  assign job_credit = credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !slice_rst_n) begin
      credits <= SLICE_JOBS;
    end else begin
      credits <= credits - 2'(job_send) + 2'(job_returned);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      quiet <= 1'b1;
    end else begin
      queued <= queued + 3'(pk_valid) - 3'(pk_ready_in);
      quiet <= credits == SLICE_JOBS && queued == 3'd0 && !pk_valid;
    end
  end

endmodule

module srch_pwr (
  input  logic clk,
  input  logic rst_n,

  input  logic sleep_req,
  input  logic vdds_ok,
  input  logic drained,

  // the isolation request; each slice's clamps take it through a register of their own, one cycle later
  output logic iso_en,
  output logic clock_enable,
  output logic slice_rst_n,
  output logic sleep_ack,
  output logic slices_on,
  output logic dispatch_enable
);

  localparam int WAKE_CYCLES = 16;

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    RELEASE,
    ON,
    DRAIN,
    ISOLATE,
    STOP,
    HOLD
  } state_t;

  state_t state;
  logic [4:0] wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      wake_count <= '0;
      iso_en <= 1'b1;
      clock_enable <= 1'b0;
      slice_rst_n <= 1'b0;
      sleep_ack <= 1'b1;
      slices_on <= 1'b0;
      dispatch_enable <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (!sleep_req && vdds_ok) begin
            clock_enable <= 1'b1;
            wake_count <= '0;
            state <= WAKE;
          end
        end

        // slice clocks run with reset held, then isolation opens; the request leaves a cycle ahead, so that the
        // clamps open on the same cycle as before their registers, one cycle ahead of the slices' reset release
        WAKE: begin
          wake_count <= wake_count + 5'd1;
          if (wake_count == 5'(WAKE_CYCLES - 1)) begin
            iso_en <= 1'b0;
          end
          if (wake_count == 5'(WAKE_CYCLES)) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          slice_rst_n <= 1'b1;
          slices_on <= 1'b1;
          state <= ON;
        end

        ON: begin
          sleep_ack <= 1'b0;
          dispatch_enable <= !sleep_req;
          if (sleep_req) begin
            state <= DRAIN;
          end
        end

        // no new pass; wait for the slices to return every job and the merge to take every peak
        DRAIN: begin
          if (drained) begin
            iso_en <= 1'b1;
            slices_on <= 1'b0;
            state <= ISOLATE;
          end
        end

        // the clamps close through their registers on this cycle, and the slice clocks stop on the next
        ISOLATE: begin
          state <= STOP;
        end

        STOP: begin
          clock_enable <= 1'b0;
          state <= HOLD;
        end

        HOLD: begin
          slice_rst_n <= 1'b0;
          sleep_ack <= 1'b1;
          state <= OFF;
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

endmodule

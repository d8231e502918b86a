module srch_ahb (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,

  output logic bus_req,
  output logic [9:0] bus_addr,
  output logic bus_write,
  output logic [31:0] bus_wdata,
  input  logic bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic core_ready,
  input  logic core_rst_n,
  input  logic irq_level
);

  localparam logic [2:0] WORD_SIZE = 3'd2;

  // the handshake with the core runs on through hresetn, so these two take no reset and always show the
  // core's own levels
  logic ack;
  logic ready;

  // starts high after hresetn, so that a transfer right after it waits for the real level instead of failing
  logic core_running;

  srch_sync u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(bus_ack),
    .q(ack)
  );

  srch_sync u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(ready)
  );

  srch_sync #(
    .RESET_VALUE(1'b1)
  ) u_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_rst_n),
    .q(core_running)
  );

  srch_sync u_irq_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(irq_level),
    .q(irq)
  );

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SETTLE,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic accept;
  logic start;
  logic [9:0] address;
  logic write;

  assign accept = hsel && hready && htrans[1] && (state == IDLE || state == ERROR_SECOND);

  // a request goes out only after the previous handshake has ended, whatever hresetn has done meanwhile
  assign start = hresetn && ready && !ack && !bus_req && (state == CAPTURE || (state == SETTLE && core_running));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (accept) begin
            hreadyout <= 1'b0;
            if (hsize != WORD_SIZE) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= CAPTURE;
            end
          end else begin
            state <= IDLE;
          end
        end

        CAPTURE: begin
          if (start) begin
            state <= REQUEST;
          end else begin
            state <= SETTLE;
          end
        end

        // the previous handshake has not ended yet, or the core has just left reset
        SETTLE: begin
          if (!core_running) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (start) begin
            state <= REQUEST;
          end
        end

        // a core reset that drops core_ready before the acknowledge gets through ends the transfer with ERROR
        REQUEST: begin
          if (ack) begin
            hrdata <= bus_rdata;
            hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      address <= haddr[11:2];
      write <= hwrite;
    end
  end

  // handshake with the core, which hresetn leaves to end on its own, so that a request already out is answered
  // once and its address and data hold until the core has dropped the acknowledge. The master holds hwdata through
  // the wait states, so it is taken with the request. bus_req has no reset of its own: a core reset ends the
  // handshake too, and both resets are asserted at power-up
  always_ff @(posedge hclk) begin
    if (start) begin
      bus_req <= 1'b1;
      bus_addr <= address;
      bus_write <= write;
      bus_wdata <= hwdata;
    end else if (ack || !ready) begin
      bus_req <= 1'b0;
    end
  end

endmodule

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

  // these start high after hresetn, so that a transfer right after it waits for the real
  // levels instead of taking a stale acknowledge or failing
  logic ack;
  logic ready;
  logic core_running;

  srch_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(bus_ack),
    .q(ack)
  );

  srch_sync #(
    .RESET_VALUE(1'b1)
  ) u_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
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

  assign accept = hsel && hready && htrans[1] && (state == IDLE || state == ERROR_SECOND);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      bus_req <= 1'b0;
      bus_addr <= '0;
      bus_write <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (accept) begin
            bus_addr <= haddr[11:2];
            bus_write <= hwrite;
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

        // write data arrives in the first data-phase cycle
        CAPTURE: begin
          if (ready && !ack) begin
            bus_req <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= SETTLE;
          end
        end

        // the previous acknowledge has not fallen yet, or the core has just left reset
        SETTLE: begin
          if (!core_running) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ready && !ack) begin
            bus_req <= 1'b1;
            state <= REQUEST;
          end
        end

        // a core reset during the handshake ends the transfer with ERROR
        REQUEST: begin
          if (ack) begin
            bus_req <= 1'b0;
            hrdata <= bus_rdata;
            hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!ready) begin
            bus_req <= 1'b0;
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

  always_ff @(posedge hclk) begin
    if (state == CAPTURE) begin
      bus_wdata <= hwdata;
    end
  end

endmodule

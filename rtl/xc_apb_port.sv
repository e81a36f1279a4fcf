module xc_apb_port (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        core_ready,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  output logic [3:0]  strobe,
  input  logic        ack,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RELEASE
  } state_t;

  state_t state;
  logic apb_reset_n;
  logic ack_seen;

  xc_reset_sync u_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_n    (apb_reset_n)
  );

  // after an APB reset the core side may still be busy with an earlier access, so
  // the acknowledge counts as high until it is seen low
  xc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk     (pclk),
    .reset_n (apb_reset_n),
    .d       (ack),
    .q       (ack_seen)
  );

  xc_ready_sync u_ready_sync (
    .clk     (pclk),
    .clear_n (rst_n),
    .d       (core_reset_n),
    .q       (core_ready)
  );

  // holding registers take no reset, so that an access the core side has started
  // keeps its address and data through an APB reset
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel && core_ready) begin
      address <= paddr;
      write <= pwrite;
      write_data <= pwdata;
      strobe <= pstrb;
    end
  end

  // an access is taken from its setup phase on. pready can only rise in the access
  // phase because the answer takes at least one more cycle, and penable is not needed
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      state <= RELEASE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        IDLE: begin
          if (psel && core_ready) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (psel) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= RESPOND;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= RESPOND;
          end else if (ack_seen) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= RELEASE;
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end else if (psel && !core_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= RESPOND;
          end
        end
      endcase
    end
  end

endmodule

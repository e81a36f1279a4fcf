module xc_apb_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        port_ready,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  strobe,
  output logic        ack,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic [31:0] status,
  input  logic [9:0]  alarm,
  input  logic        commands_refused,
  output logic        command_commit,
  output logic        command_cancel,
  output logic [9:0]  alarm_clear,
  output logic        counter_access,
  output logic [5:0]  counter_select,
  output logic [3:0]  counter_clear,
  input  logic [63:0] counter_data,
  output logic        map_select_n,
  output logic        map_write_n,
  output logic [3:0]  map_mask,
  output logic [8:0]  map_address,
  output logic [31:0] map_write_data,
  input  logic [31:0] map_read_data
);

  localparam logic [31:0] ID = 32'h5843_0001;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] ALARM_ADDRESS = 10'h003;
  localparam logic [9:0] COUNTER_BASE = 10'h080;
  localparam logic [9:0] COUNTER_END = 10'h180;
  localparam logic [9:0] MAP_BASE = 10'h200;
  localparam logic [9:0] MAP_END = 10'h380;

  // counter access steps
  localparam logic [2:0] CLEAR_STEP = 3'd2;
  localparam logic [2:0] CLEAR_END_STEP = 3'd3;
  localparam logic [2:0] LAST_COUNTER_STEP = 3'd6;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    MAP_ACCESS,
    COUNTER_ACCESS,
    DONE
  } state_t;

  state_t state;
  logic request_seen;
  logic port_ready_seen;
  logic [2:0] port_reset_seen;
  logic request_dropped;
  logic [2:0] step;
  logic access_write;
  logic [1:0] counter_partition;

  xc_sync #(
    .RESET_VALUE (1'b1),
    .ASYNC_RESET (1'b0)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_seen)
  );

  // after a core reset the pclk side may not have seen it yet, if pclk stood still meanwhile,
  // and would pass on one more access that it then answers with PSLVERR. So no access is
  // taken until core_ready from the pclk side has been seen low, and then the request has been
  // seen low (WAIT_LOW below)
  xc_sync #(
    .RESET_VALUE (1'b1),
    .ASYNC_RESET (1'b0)
  ) u_port_ready_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (port_ready),
    .q       (port_ready_seen)
  );

  // address decode
  logic is_register;
  logic is_counter;
  logic is_map;
  logic [7:0] counter_offset;
  logic [1:0] partition;
  logic [5:0] counter_index;

  assign is_register = address <= ALARM_ADDRESS;
  assign counter_offset = address[7:0] - COUNTER_BASE[7:0];
  assign partition = counter_offset[7:6];
  assign counter_index = counter_offset[5:0];
  assign is_counter = address >= COUNTER_BASE && address < COUNTER_END && counter_index <= 6'd32;
  assign is_map = address >= MAP_BASE && address < MAP_END;

  // an APB reset can drop the request and reload the holding registers while an access
  // runs here. they are read only in the cycle that starts an access, and an access whose
  // request fell meanwhile ends without an acknowledge. response_data and response_error
  // keep their value through a core reset: the pclk side may still take an answer given
  // before the reset acted, up to its first edge after rst_n falls, and must then get that
  // answer unchanged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      request_dropped <= 1'b0;
      port_reset_seen <= '0;
      step <= '0;
      access_write <= 1'b0;
      counter_partition <= '0;
      command_commit <= 1'b0;
      command_cancel <= 1'b0;
      alarm_clear <= '0;
      counter_access <= 1'b0;
      counter_select <= '0;
      counter_clear <= '0;
      map_select_n <= 1'b1;
      map_write_n <= 1'b1;
      map_mask <= '0;
      map_address <= '0;
      map_write_data <= '0;
    end else begin
      command_commit <= 1'b0;
      command_cancel <= 1'b0;
      alarm_clear <= '0;
      map_select_n <= 1'b1;
      map_write_n <= 1'b1;
      if (!request_seen) begin
        request_dropped <= 1'b1;
      end

      case (state)
        // request and core_ready leave the pclk side as registers and cross through synchronisers of
        // their own, each within its 12.86 ns bound and with a first stage that may resolve one edge
        // late, so two changes launched on one pclk edge reach the second stages at most three clk
        // edges apart. A request that the pclk side raised before it saw the reset, and will refuse,
        // is therefore seen by the third edge after the first that shows core_ready low, and the wait
        // goes on until it has fallen. Two pclk periods (80 ns or more) separate that fall from the
        // first request raised after the reset, so the wait ends between the two
        WAIT_LOW: begin
          if (!port_ready_seen) begin
            port_reset_seen[0] <= 1'b1;
          end
          port_reset_seen[2:1] <= port_reset_seen[1:0];
          if (!request_seen && port_reset_seen[2]) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          request_dropped <= 1'b0;
          step <= '0;
          access_write <= write;
          response_data <= '0;
          response_error <= 1'b0;
          if (request_seen) begin
            if (is_register) begin
              ack <= 1'b1;
              state <= DONE;
              case (address)
                ID_ADDRESS: begin
                  response_error <= write;
                  response_data <= write ? '0 : ID;
                end
                CONTROL_ADDRESS: begin
                  if (write && write_data[1]) begin
                    command_cancel <= 1'b1;
                  end else if (write && write_data[0] && commands_refused) begin
                    response_error <= 1'b1;
                  end else if (write && write_data[0]) begin
                    command_commit <= 1'b1;
                  end
                end
                STATUS_ADDRESS: begin
                  response_error <= write;
                  response_data <= write ? '0 : status;
                end
                default: begin
                  if (write) begin
                    alarm_clear <= write_data[9:0];
                  end else begin
                    response_data <= {22'b0, alarm};
                  end
                end
              endcase
            end else if (is_counter) begin
              counter_access <= 1'b1;
              counter_select <= counter_index;
              counter_partition <= partition;
              state <= COUNTER_ACCESS;
            end else if (is_map) begin
              // address, mask and data are loaded for a refused write too, with the macro
              // not selected, so that only the select and the answer wait for the refusal
              map_mask <= strobe;
              map_address <= address[8:0];
              map_write_data <= write_data;
              if (write && commands_refused) begin
                ack <= 1'b1;
                response_error <= 1'b1;
                state <= DONE;
              end else begin
                map_select_n <= 1'b0;
                map_write_n <= ~write;
                state <= MAP_ACCESS;
              end
            end else begin
              ack <= 1'b1;
              response_error <= 1'b1;
              state <= DONE;
            end
          end
        end

        // map read data are taken one edge after the macro has captured the address
        MAP_ACCESS: begin
          step <= step + 3'd1;
          if (access_write || step != '0) begin
            ack <= request_seen & ~request_dropped;
            state <= request_seen & ~request_dropped ? DONE : IDLE;
            if (!access_write) begin
              response_data <= map_read_data;
            end
          end
        end

        // the partition clock starts two edges after the request, and the partition
        // registers the select on its first edge and the count one edge later
        COUNTER_ACCESS: begin
          step <= step + 3'd1;
          if (step == CLEAR_STEP && access_write) begin
            counter_clear[counter_partition] <= 1'b1;
          end
          if (step == CLEAR_END_STEP) begin
            counter_clear <= '0;
          end
          if (step == LAST_COUNTER_STEP) begin
            counter_access <= 1'b0;
            ack <= request_seen & ~request_dropped;
            state <= request_seen & ~request_dropped ? DONE : IDLE;
            if (!access_write) begin
              response_data <= {16'b0, counter_data[16*counter_partition +: 16]};
            end
          end
        end

        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

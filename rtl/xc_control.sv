module xc_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_start,
  input  logic        page,
  input  logic        command_commit,
  input  logic        command_cancel,
  input  logic [9:0]  alarm_clear,
  input  logic        counter_access,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic        engine_error,
  input  logic [1:0]  engine_error_code,
  input  logic [5:0]  engine_error_slot,
  input  logic [4:0]  engine_error_output,
  input  logic        engine_equipped,
  input  logic [3:0]  slice_alarm_settings,
  input  logic [3:0]  slice_alarm_parity,
  input  logic        address_error,
  output logic [1:0]  page_valid,
  output logic [1:0]  page_equipped,
  output logic        fill_busy,
  output logic        swap_armed,
  output logic        commands_refused,
  output logic [31:0] status,
  output logic [9:0]  alarm,
  output logic        engine_start,
  output logic        engine_cancel,
  output logic        engine_page,
  output logic        slice_clock_enable,
  output logic        engine_clock_enable
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd24;
  localparam logic [2:0] RESET_CYCLES = 3'd4;

  logic shadow;
  logic flip;
  logic fill_reported;
  logic fill_done;
  logic fill_failed;
  logic swap_done;
  logic fill_error;
  logic [1:0] error_code;
  logic [5:0] error_slot;
  logic [4:0] error_output;

  assign shadow = ~page;
  assign engine_page = shadow;
  assign flip = frame_start & swap_armed & ~command_cancel;

  // the engine clock may have stopped with done or error still high from an earlier
  // fill, so neither is taken on the first edge after the start
  assign fill_reported = fill_busy & ~engine_start & ~command_cancel;
  assign fill_failed = fill_reported & engine_error;
  assign fill_done = fill_reported & engine_done & ~engine_error;

  // fill_busy | swap_armed as this edge leaves them. A commit or map write is decided
  // here one edge before it is performed, so it sees a flip or an error stop on this edge
  assign commands_refused = ~command_cancel
                          & (command_commit | (fill_busy & ~fill_failed) | (swap_armed & ~flip));

  // pages, fill and swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_valid <= '0;
      page_equipped <= '0;
      fill_busy <= 1'b0;
      swap_armed <= 1'b0;
      swap_done <= 1'b0;
      fill_error <= 1'b0;
      error_code <= '0;
      error_slot <= '0;
      error_output <= '0;
      engine_start <= 1'b0;
      engine_cancel <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_cancel <= command_cancel & fill_busy;
      if (command_cancel) begin
        fill_busy <= 1'b0;
        swap_armed <= 1'b0;
        if (fill_busy || swap_armed) begin
          page_valid[shadow] <= 1'b0;
        end
      end else if (command_commit) begin
        page_valid[shadow] <= 1'b0;
        page_equipped[shadow] <= 1'b0;
        fill_busy <= 1'b1;
        engine_start <= 1'b1;
        swap_done <= 1'b0;
        fill_error <= 1'b0;
        error_code <= '0;
        error_slot <= '0;
        error_output <= '0;
      end else if (fill_failed) begin
        fill_busy <= 1'b0;
        fill_error <= 1'b1;
        error_code <= engine_error_code;
        error_slot <= engine_error_slot;
        error_output <= engine_error_output;
      end else if (fill_done) begin
        fill_busy <= 1'b0;
        swap_armed <= 1'b1;
        page_valid[shadow] <= 1'b1;
        page_equipped[shadow] <= engine_equipped;
      end else if (flip) begin
        swap_armed <= 1'b0;
        swap_done <= 1'b1;
      end
    end
  end

  assign status = {3'b0, error_output, 2'b0, error_slot, 6'b0, error_code,
                   swap_done, fill_error, swap_armed, fill_busy,
                   page_valid[shadow], page_equipped[page], page_valid[page], page};

  // alarms
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | {address_error, fill_failed, slice_alarm_parity, slice_alarm_settings};
    end
  end

  // root clock gate enables
  logic [4:0] drain_count;
  logic [2:0] reset_count;
  logic fill_busy_delayed;
  logic slice_running;
  logic engine_running;

  assign slice_running = (page_valid[page] & page_equipped[page]) | fill_busy | swap_armed
                       | (drain_count != '0) | counter_access | (reset_count != '0);
  assign engine_running = (command_commit & ~command_cancel) | fill_busy | fill_busy_delayed
                        | engine_busy | (reset_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= '0;
      reset_count <= RESET_CYCLES;
      fill_busy_delayed <= 1'b0;
      slice_clock_enable <= 1'b1;
      engine_clock_enable <= 1'b1;
    end else begin
      if (flip) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end
      if (reset_count != '0) begin
        reset_count <= reset_count - 3'd1;
      end
      fill_busy_delayed <= fill_busy;
      slice_clock_enable <= slice_running;
      engine_clock_enable <= engine_running;
    end
  end

endmodule

module xc_core (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          frame_start,
  input  logic [1151:0] ingress_data,
  output logic [1151:0] egress_data,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic [3:0]    alarm_settings,
  output logic [3:0]    alarm_parity,
  output logic          alarm_map,
  output logic          alarm_address,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic core_reset_n;

  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic ack;
  logic [31:0] response_data;
  logic response_error;

  logic [31:0] status;
  logic [9:0] alarm;
  logic [1:0] page_valid;
  logic [1:0] page_equipped;
  logic page;
  logic fill_busy;
  logic swap_armed;
  logic port_ready;
  logic commands_refused;
  logic command_commit;
  logic command_cancel;
  logic [9:0] alarm_clear;
  logic address_error;

  logic counter_access;
  logic [5:0] counter_select;
  logic [3:0] counter_clear;
  logic [63:0] counter_data;
  logic [3:0] slice_alarm_settings;
  logic [3:0] slice_alarm_parity;

  logic map_select_n;
  logic map_write_n;
  logic [3:0] map_mask;
  logic [8:0] map_address;
  logic [31:0] map_write_data;
  logic [31:0] map_read_data;

  logic engine_start;
  logic engine_cancel;
  logic engine_page;
  logic engine_busy;
  logic engine_done;
  logic engine_error;
  logic [1:0] engine_error_code;
  logic [5:0] engine_error_slot;
  logic [4:0] engine_error_output;
  logic engine_equipped;
  logic engine_map_select_n;
  logic [8:0] engine_map_address;
  logic [31:0] engine_map_data;
  logic engine_settings_select_n;
  logic engine_settings_write_n;
  logic [7:0] engine_settings_address;
  logic [159:0] engine_settings_data;

  logic settings_select_n;
  logic [7:0] settings_address;
  logic [159:0] settings_read_data;
  logic [140:0] settings_data;
  logic settings_valid;

  logic slice_clock_enable;
  logic engine_clock_enable;
  logic [3:0] slice_clk;
  logic engine_clk;

  // core reset, synchronous everywhere in the clk domain
  xc_sync #(
    .RESET_VALUE (1'b0),
    .ASYNC_RESET (1'b0)
  ) u_core_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (rst_n),
    .q       (core_reset_n)
  );

  // APB bridge
  xc_apb_port u_apb_port (
    .pclk           (pclk),
    .presetn        (presetn),
    .rst_n          (rst_n),
    .core_reset_n   (core_reset_n),
    .psel           (apb_psel),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr[11:2]),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .core_ready     (port_ready),
    .address        (request_address),
    .write          (request_write),
    .write_data     (request_data),
    .strobe         (request_strobe),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error)
  );

  xc_apb_core u_apb_core (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .request        (request),
    .port_ready     (port_ready),
    .address        (request_address),
    .write          (request_write),
    .write_data     (request_data),
    .strobe         (request_strobe),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error),
    .status         (status),
    .alarm          (alarm),
    .commands_refused (commands_refused),
    .command_commit (command_commit),
    .command_cancel (command_cancel),
    .alarm_clear    (alarm_clear),
    .counter_access (counter_access),
    .counter_select (counter_select),
    .counter_clear  (counter_clear),
    .counter_data   (counter_data),
    .map_select_n   (map_select_n),
    .map_write_n    (map_write_n),
    .map_mask       (map_mask),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data)
  );

  // control
  xc_control u_control (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .frame_start          (frame_start),
    .page                 (page),
    .command_commit       (command_commit),
    .command_cancel       (command_cancel),
    .alarm_clear          (alarm_clear),
    .counter_access       (counter_access),
    .engine_busy          (engine_busy),
    .engine_done          (engine_done),
    .engine_error         (engine_error),
    .engine_error_code    (engine_error_code),
    .engine_error_slot    (engine_error_slot),
    .engine_error_output  (engine_error_output),
    .engine_equipped      (engine_equipped),
    .slice_alarm_settings (slice_alarm_settings),
    .slice_alarm_parity   (slice_alarm_parity),
    .address_error        (address_error),
    .page_valid           (page_valid),
    .page_equipped        (page_equipped),
    .fill_busy            (fill_busy),
    .swap_armed           (swap_armed),
    .commands_refused     (commands_refused),
    .status               (status),
    .alarm                (alarm),
    .engine_start         (engine_start),
    .engine_cancel        (engine_cancel),
    .engine_page          (engine_page),
    .slice_clock_enable   (slice_clock_enable),
    .engine_clock_enable  (engine_clock_enable)
  );

  assign alarm_settings = alarm[3:0];
  assign alarm_parity = alarm[7:4];
  assign alarm_map = alarm[8];
  assign alarm_address = alarm[9];

  // settings read
  xc_settings_read u_settings_read (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .frame_start    (frame_start),
    .swap_armed     (swap_armed),
    .command_cancel (command_cancel),
    .page_valid     (page_valid),
    .page_equipped  (page_equipped),
    .read_data      (settings_read_data),
    .page           (page),
    .read_select_n  (settings_select_n),
    .read_address   (settings_address),
    .settings_data  (settings_data),
    .settings_valid (settings_valid),
    .address_error  (address_error)
  );

  xc_settings_ram u_settings0 (
    .clk0        (engine_clk),
    .select0_n   (engine_settings_select_n),
    .write0_n    (engine_settings_write_n),
    .address0    (engine_settings_address),
    .write_data0 (engine_settings_data[31:0]),
    .clk1        (clk),
    .select1_n   (settings_select_n),
    .address1    (settings_address),
    .read_data1  (settings_read_data[31:0])
  );

  xc_settings_ram u_settings1 (
    .clk0        (engine_clk),
    .select0_n   (engine_settings_select_n),
    .write0_n    (engine_settings_write_n),
    .address0    (engine_settings_address),
    .write_data0 (engine_settings_data[63:32]),
    .clk1        (clk),
    .select1_n   (settings_select_n),
    .address1    (settings_address),
    .read_data1  (settings_read_data[63:32])
  );

  xc_settings_ram u_settings2 (
    .clk0        (engine_clk),
    .select0_n   (engine_settings_select_n),
    .write0_n    (engine_settings_write_n),
    .address0    (engine_settings_address),
    .write_data0 (engine_settings_data[95:64]),
    .clk1        (clk),
    .select1_n   (settings_select_n),
    .address1    (settings_address),
    .read_data1  (settings_read_data[95:64])
  );

  xc_settings_ram u_settings3 (
    .clk0        (engine_clk),
    .select0_n   (engine_settings_select_n),
    .write0_n    (engine_settings_write_n),
    .address0    (engine_settings_address),
    .write_data0 (engine_settings_data[127:96]),
    .clk1        (clk),
    .select1_n   (settings_select_n),
    .address1    (settings_address),
    .read_data1  (settings_read_data[127:96])
  );

  xc_settings_ram u_settings4 (
    .clk0        (engine_clk),
    .select0_n   (engine_settings_select_n),
    .write0_n    (engine_settings_write_n),
    .address0    (engine_settings_address),
    .write_data0 (engine_settings_data[159:128]),
    .clk1        (clk),
    .select1_n   (settings_select_n),
    .address1    (settings_address),
    .read_data1  (settings_read_data[159:128])
  );

  // map
  xc_map_ram u_map (
    .clk0        (clk),
    .select0_n   (map_select_n),
    .write0_n    (map_write_n),
    .mask0       (map_mask),
    .address0    (map_address),
    .write_data0 (map_write_data),
    .read_data0  (map_read_data),
    .clk1        (engine_clk),
    .select1_n   (engine_map_select_n),
    .address1    (engine_map_address),
    .read_data1  (engine_map_data)
  );

  // looping engine
  xc_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  xc_engine u_engine (
    .clk           (engine_clk),
    .rst_n         (core_reset_n),
    .start         (engine_start),
    .cancel        (engine_cancel),
    .page          (engine_page),
    .map_csb       (engine_map_select_n),
    .map_addr      (engine_map_address),
    .map_dout      (engine_map_data),
    .settings_csb  (engine_settings_select_n),
    .settings_web  (engine_settings_write_n),
    .settings_addr (engine_settings_address),
    .settings_din  (engine_settings_data),
    .busy          (engine_busy),
    .done          (engine_done),
    .error         (engine_error),
    .error_code    (engine_error_code),
    .error_slot    (engine_error_slot),
    .error_output  (engine_error_output),
    .equipped      (engine_equipped)
  );

  // partitions
  logic [3:0][287:0] slice_ingress;
  logic [3:0][287:0] slice_egress;

  generate
    for (genvar k = 0; k < 4; k++) begin : g_byte
      for (genvar p = 0; p < 32; p++) begin : g_port
        assign slice_ingress[k][9*p +: 9] = ingress_data[36*p + 9*k +: 9];
        assign egress_data[36*p + 9*k +: 9] = slice_egress[k][9*p +: 9];
      end
    end
  endgenerate

  xc_clock_gate u_gate_slice0 (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[0])
  );

  xc_slice u_slice0 (
    .clk            (slice_clk[0]),
    .rst_n          (core_reset_n),
    .ingress_data   (slice_ingress[0]),
    .egress_data    (slice_egress[0]),
    .settings_data  (settings_data),
    .settings_valid (settings_valid),
    .counter_select (counter_select),
    .counter_clear  (counter_clear[0]),
    .counter_data   (counter_data[15:0]),
    .alarm_settings (slice_alarm_settings[0]),
    .alarm_parity   (slice_alarm_parity[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  xc_clock_gate u_gate_slice1 (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[1])
  );

  xc_slice u_slice1 (
    .clk            (slice_clk[1]),
    .rst_n          (core_reset_n),
    .ingress_data   (slice_ingress[1]),
    .egress_data    (slice_egress[1]),
    .settings_data  (settings_data),
    .settings_valid (settings_valid),
    .counter_select (counter_select),
    .counter_clear  (counter_clear[1]),
    .counter_data   (counter_data[31:16]),
    .alarm_settings (slice_alarm_settings[1]),
    .alarm_parity   (slice_alarm_parity[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  xc_clock_gate u_gate_slice2 (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  xc_slice u_slice2 (
    .clk            (slice_clk[2]),
    .rst_n          (core_reset_n),
    .ingress_data   (slice_ingress[2]),
    .egress_data    (slice_egress[2]),
    .settings_data  (settings_data),
    .settings_valid (settings_valid),
    .counter_select (counter_select),
    .counter_clear  (counter_clear[2]),
    .counter_data   (counter_data[47:32]),
    .alarm_settings (slice_alarm_settings[2]),
    .alarm_parity   (slice_alarm_parity[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  xc_clock_gate u_gate_slice3 (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  xc_slice u_slice3 (
    .clk            (slice_clk[3]),
    .rst_n          (core_reset_n),
    .ingress_data   (slice_ingress[3]),
    .egress_data    (slice_egress[3]),
    .settings_data  (settings_data),
    .settings_valid (settings_valid),
    .counter_select (counter_select),
    .counter_clear  (counter_clear[3]),
    .counter_data   (counter_data[63:48]),
    .alarm_settings (slice_alarm_settings[3]),
    .alarm_parity   (slice_alarm_parity[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // chains of the top are stitched in the flow
  assign scan_out[19:16] = '0;

endmodule

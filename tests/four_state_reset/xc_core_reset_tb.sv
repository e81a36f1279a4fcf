`timescale 1ns/1ps

module xc_core_reset_tb;

  localparam int WIDTH = 1152;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 50;
  localparam int WAIT_LIMIT = 64;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SETTINGS_COUNTER_ADDRESS = 12'h280;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic frame_start = 0;
  logic [WIDTH-1:0] ingress_data = '0;
  wire [WIDTH-1:0] egress_data;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [3:0] alarm_settings;
  wire [3:0] alarm_parity;
  wire alarm_map;
  wire alarm_address;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  xc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .frame_start    (frame_start),
    .ingress_data   (ingress_data),
    .egress_data    (egress_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .alarm_settings (alarm_settings),
    .alarm_parity   (alarm_parity),
    .alarm_map      (alarm_map),
    .alarm_address  (alarm_address),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #6.43 clk = ~clk;
  always #20 pclk = ~pclk;

  int failures = 0;

  function automatic int unknown_bits(input logic [WIDTH-1:0] value, input int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_known(input string name, input logic [31:0] value, input int width);
    int count;
    count = unknown_bits(WIDTH'(value), width);
    if (count != 0) begin
      $display("FAIL: %s has %0d unknown bits of %0d", name, count, width);
      failures++;
    end
  endtask

  // inputs change a quarter period after the edge, clear of the unit flop delay
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit timeout);
    int waits = 0;
    @(posedge pclk);
    #10;
    apb_psel = 1;
    apb_paddr = address;
    apb_pwrite = 0;
    @(posedge pclk);
    #10;
    apb_penable = 1;
    timeout = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        timeout = 1;
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    #10;
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = '0;
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    bit timeout;
    apb_read(address, data, error, timeout);
    if (timeout) begin
      $display("FAIL: read of %s (0x%03h) got no apb_pready within %0d pclk cycles (apb_pready %b)", name, address, WAIT_LIMIT,
        apb_pready);
      failures++;
    end else if ($isunknown(error) || $isunknown(data)) begin
      $display("FAIL: read of %s (0x%03h) is unknown, apb_pslverr %b, apb_prdata %b", name, address, error, data);
      failures++;
    end else if (error !== 1'b0 || data !== expected) begin
      $display("FAIL: read of %s (0x%03h) gave apb_pslverr %b, apb_prdata 0x%08h, expected 0 and 0x%08h", name, address, error, data,
        expected);
      failures++;
    end else begin
      $display("read of %s (0x%03h): 0x%08h", name, address, data);
    end
  endtask

  initial begin
    int reset_cycles;
    int seed;

    reset_cycles = RESET_CYCLES;
    seed = 1;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));

    // known random traffic, no frame start
    void'($urandom(seed));
    for (int index = 0; index < WIDTH; index += 32) begin
      ingress_data[index +: 32] = $urandom;
    end

    presetn = 0;
    rst_n = 0;
    repeat (reset_cycles) @(posedge clk);
    #3;
    rst_n = 1;
    presetn = 1;
    $display("rst_n and presetn held low for %0d clk cycles", reset_cycles);

    repeat (SETTLE_CYCLES) @(posedge clk);
    #3;
    check_known("alarm_settings", 32'(alarm_settings), 4);
    check_known("alarm_parity", 32'(alarm_parity), 4);
    check_known("alarm_map", 32'(alarm_map), 1);
    check_known("alarm_address", 32'(alarm_address), 1);
    check_known("apb_pready", 32'(apb_pready), 1);
    check_known("apb_pslverr", 32'(apb_pslverr), 1);
    check_known("apb_prdata", apb_prdata, 32);
    $display("after %0d clk cycles: alarm_settings %b alarm_parity %b alarm_map %b alarm_address %b", SETTLE_CYCLES, alarm_settings,
      alarm_parity, alarm_map, alarm_address);
    $display("after %0d clk cycles: apb_pready %b apb_pslverr %b apb_prdata %h", SETTLE_CYCLES, apb_pready, apb_pslverr, apb_prdata);
    $display("unknown bits (not checked): egress_data %0d of %0d, scan_out %0d of 20", unknown_bits(egress_data, WIDTH), WIDTH,
      unknown_bits(WIDTH'(scan_out), 20));

    check_read("STATUS", STATUS_ADDRESS, 32'h0);

    // settings counters, to see each partition's counter_data through the bridge
    for (int slice = 0; slice < 4; slice++) begin
      check_read($sformatf("settings counter %0d", slice), SETTINGS_COUNTER_ADDRESS + 12'(slice * 'h100), 32'h0);
    end

    check_known("alarm_settings at the end", 32'(alarm_settings), 4);
    check_known("alarm_parity at the end", 32'(alarm_parity), 4);
    check_known("alarm_map at the end", 32'(alarm_map), 1);
    check_known("alarm_address at the end", 32'(alarm_address), 1);

    if (failures == 0) begin
      $display("PASS: four-state reset, every control output known");
    end else begin
      $display("FAIL: four-state reset, %0d checks failed", failures);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xc_core_power_tb;

  localparam int PORTS = 32;
  localparam int WIDTH = 36 * PORTS;
  localparam int SLOTS = 48;
  localparam int MAP_WORDS = 384;
  localparam int ENTRIES = PORTS * SLOTS;
  localparam int FILL_CYCLES = 9218;
  localparam int FRAME_CYCLES = 9720;
  localparam int LATENCY = 13;
  localparam int RING = 32;
  localparam int WAIT_LIMIT = 64;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 96;
  localparam int WINDOW_CYCLES = 480;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ALARM_ADDRESS = 12'h00C;
  localparam logic [11:0] MAP_ADDRESS = 12'h800;
  localparam logic [31:0] COMMIT = 32'h1;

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

  import "DPI-C" function void window_open(input string path);
  import "DPI-C" function void window_close();

  // clocks
  always #6.43 clk = ~clk;

  // pclk starts on an odd picosecond so that its edges never meet those of clk
  initial begin
    #3.217;
    forever #20 pclk = ~pclk;
  end

  int failures = 0;
  string output_directory = ".";
  string case_directory = "tests/cases";

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    failures++;
  endtask

  // traffic
  int cycle = 0;
  int next_frame = 64;
  int slot = 0;
  logic [WIDTH-1:0] ring_data [RING];
  int ring_slot [RING];
  int ring_cycle [RING];
  logic [4:0] perm [ENTRIES];
  bit checking = 0;
  int checked_words = 0;
  int wrong_ports = 0;

  function automatic logic [WIDTH-1:0] random_words();
    logic [WIDTH-1:0] data;
    logic [31:0] random;
    for (int port = 0; port < PORTS; port++) begin
      random = $urandom;
      for (int k = 0; k < 4; k++) begin
        data[36 * port + 9 * k +: 9] = {~^random[8 * k +: 8], random[8 * k +: 8]};
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    int entry;
    int source;
    cycle <= cycle + 1;
    #3;

    // egress of the word presented LATENCY edges ago
    entry = (cycle - LATENCY) % RING;
    if (checking && cycle >= LATENCY && ring_cycle[entry] == cycle - LATENCY) begin
      for (int port = 0; port < PORTS; port++) begin
        source = perm[PORTS * ring_slot[entry] + port];
        if (egress_data[36 * port +: 36] !== ring_data[entry][36 * source +: 36]) begin
          wrong_ports++;
        end
      end
      checked_words++;
    end

    // next ingress word
    if (cycle == next_frame) begin
      frame_start = 1;
      slot = 0;
      next_frame = cycle + FRAME_CYCLES;
    end else begin
      frame_start = 0;
      slot = (slot + 1) % SLOTS;
    end
    ingress_data = random_words();
    entry = cycle % RING;
    ring_data[entry] = ingress_data;
    ring_slot[entry] = slot;
    ring_cycle[entry] = cycle;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // apb inputs change a quarter period after the pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #10;
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #10;
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("FAIL: access to 0x%03h got no apb_pready within %0d pclk cycles", address, WAIT_LIMIT);
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #10;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered with apb_pslverr %b", data, address, error));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, '0, data, error);
    if (error !== 1'b0 || $isunknown(data)) begin
      fail($sformatf("read of 0x%03h gave apb_pslverr %b, apb_prdata %h", address, error, data));
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    register_read(STATUS_ADDRESS, status);
    $display("STATUS %s: 0x%08h", what, status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS %s is 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
    end
  endtask

  function automatic string case_path(input string name, input string kind);
    return {case_directory, "/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_map(input string name);
    logic [31:0] words [MAP_WORDS];
    words[MAP_WORDS - 1] = 32'hDEAD_BEEF;
    $readmemh(case_path(name, "map"), words);
    if (words[MAP_WORDS - 1] == 32'hDEAD_BEEF) begin
      $display("FAIL: %s is missing or short", case_path(name, "map"));
      $finish;
    end
    for (int word = 0; word < MAP_WORDS; word++) begin
      register_write(MAP_ADDRESS + 12'(4 * word), words[word]);
    end
  endtask

  task automatic load_perm(input string name);
    logic [31:0] lines [ENTRIES];
    lines[ENTRIES - 1] = 32'hFFFF_FFFF;
    $readmemh(case_path(name, "perm"), lines);
    if (lines[ENTRIES - 1] > PORTS - 1) begin
      $display("FAIL: %s is missing or short", case_path(name, "perm"));
      $finish;
    end
    for (int line = 0; line < ENTRIES; line++) begin
      perm[line] = lines[line][4:0];
    end
  endtask

  // commit, wait out the fill and flip the page with an early frame start
  task automatic commit_and_swap(input string name, input bit equipped);
    int start;
    logic [31:0] status;
    register_write(CONTROL_ADDRESS, COMMIT);
    start = cycle;
    wait_cycles(FILL_CYCLES + 8);
    register_read(STATUS_ADDRESS, status);
    if (status[4] !== 1'b0 || status[5] !== 1'b1 || status[6] !== 1'b0) begin
      fail($sformatf("fill of %s: STATUS is 0x%08h %0d cycles after the commit", name, status, cycle - start));
    end
    next_frame = cycle + 4;
    wait_cycles(8);
    expect_status(32'h0000_00B6, {24'h0, 8'h80 | (equipped ? 8'h06 : 8'h02)}, $sformatf("after the swap to %s", name));
  endtask

  task automatic window(input string name);
    $display("window %s from cycle %0d for %0d cycles", name, cycle, WINDOW_CYCLES);
    window_open({output_directory, "/", name, ".vcd"});
    wait_cycles(WINDOW_CYCLES);
    window_close();
  endtask

  initial begin
    logic [31:0] alarms;
    void'($value$plusargs("out=%s", output_directory));
    void'($value$plusargs("cases=%s", case_directory));

    presetn = 0;
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    #3;
    presetn = 1;
    rst_n = 1;
    wait_cycles(8);
    expect_status(32'hFFFF_FFFF, 32'h0, "after power-on reset");

    // full load
    // The map is committed twice to leave it in page 0, which a core reset selects, so that a
    // settings read still running after the reset would toggle.
    load_perm("full_random");
    load_map("full_random");
    commit_and_swap("full_random", 1);
    commit_and_swap("full_random", 1);
    wait_cycles(SETTLE_CYCLES);
    checking = 1;
    window("full");
    wait_cycles(LATENCY + 1);
    checking = 0;
    $display("full load: %0d egress words checked, %0d ports wrong", checked_words, wrong_ports);
    if (checked_words < WINDOW_CYCLES || wrong_ports != 0) begin
      fail("traffic at full load does not follow the full_random map");
    end
    register_read(ALARM_ADDRESS, alarms);
    if (alarms !== 32'h0) begin
      fail($sformatf("ALARM reads 0x%08h after full load", alarms));
    end
    expect_status(32'h0000_0001, 32'h0, "after the full window");

    // idle after a core reset
    wait_cycles(8);
    #3;
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    #3;
    rst_n = 1;
    wait_cycles(16);
    expect_status(32'hFFFF_FFFF, 32'h0, "after the core reset");
    wait_cycles(SETTLE_CYCLES);
    window("idle_reset");
    expect_status(32'hFFFF_FFFF, 32'h0, "after the idle_reset window");

    // idle after a commit of the empty map
    load_map("none");
    commit_and_swap("none", 0);
    wait_cycles(SETTLE_CYCLES);
    window("idle_commit");
    expect_status(32'h0000_00B6, 32'h0000_0082, "after the idle_commit window");

    if (failures == 0) begin
      $display("PASS: three windows written");
    end else begin
      $display("FAIL: %0d bench checks failed", failures);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xc_core_scan_tb;

  localparam int CHAINS = 20;
  localparam int MARGIN = 64;
  localparam int SETTLE = 8;
  localparam int MAX_CYCLES = 4096;

  logic clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic frame_start = 0;
  logic [1151:0] ingress_data = '0;
  wire [1151:0] egress_data;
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
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // pclk takes the shift clock too, because no chain holds flops of both clocks
  xc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (clk),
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

  always #25 clk = ~clk;

  logic [CHAINS-1:0] shifted_in [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] shifted_out [0:MAX_CYCLES-1];

  // the delay at which scan_out repeats scan_in; flops start unknown, so a shorter path cannot match
  function automatic int measured_length(input int chain, input int cycles);
    int cycle;
    for (int delay = 1; delay + MARGIN <= cycles; delay++) begin
      cycle = delay;
      while (cycle < cycles && shifted_out[cycle][chain] === shifted_in[cycle - delay][chain]) begin
        cycle++;
      end
      if (cycle == cycles) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int expected [CHAINS];
    int cycles;
    int longest;
    int failures;
    int seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length));
      expected[chain] = length;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + MARGIN;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end

    // wait before shifting, because the pclk flops stay reset until their synchroniser has taken presetn
    repeat (SETTLE) @(negedge clk);

    // sample before the rising edge, then present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      shifted_out[cycle] = scan_out;
      shifted_in[cycle] = CHAINS'($urandom);
      scan_in = shifted_in[cycle];
    end
    $display("shifted %0d bits into %0d chains at once", cycles, CHAINS);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain, cycles);
      if (length < 0) begin
        $display("chain %0d: scan_out never repeats scan_in, FAIL", chain);
        failures++;
      end else if (length != expected[chain]) begin
        $display("chain %0d: length %0d, traced %0d flops, FAIL", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, PASS", chain, length);
      end
    end

    if (failures == 0) begin
      $display("PASS: scan shift through %0d chains", CHAINS);
    end else begin
      $display("FAIL: scan shift, %0d of %0d chains broken", failures, CHAINS);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xc_core_tb;

  localparam int PORTS = 32;
  localparam int WIDTH = 36 * PORTS;
  localparam int SLOTS = 48;
  localparam int ENTRIES = PORTS * SLOTS;
  localparam int MAP_WORDS = 384;
  localparam int SLOT_CYCLES = 192;
  localparam int FILL_CYCLES = SLOTS * SLOT_CYCLES;
  localparam int FRAME_CYCLES = 9720;
  localparam int LATENCY = 13;
  localparam int RING = 64;
  localparam int LOG_WORDS = 1 << 20;
  localparam int CASES = 16;
  localparam int NONE = -1;
  localparam int REPORT_LIMIT = 25;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ALARM_ADDRESS = 12'h00C;
  localparam logic [11:0] MAP_ADDRESS = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5843_0001;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] CANCEL = 32'h2;

  localparam int ACTIVE_PAGE = 0;
  localparam int ACTIVE_VALID = 1;
  localparam int ACTIVE_EQUIPPED = 2;
  localparam int SHADOW_VALID = 3;
  localparam int FILL_BUSY = 4;
  localparam int SWAP_ARMED = 5;
  localparam int FILL_ERROR = 6;
  localparam int SWAP_DONE = 7;
  localparam logic [31:0] STATUS_DEFINED = 32'h1F3F_03FF;
  localparam logic [31:0] ERROR_FIELDS = 32'h1F3F_0340;
  localparam logic [31:0] ALARM_DEFINED = 32'h0000_03FF;

  localparam int NO_CHECK = 0;
  localparam int STRICT = 1;
  localparam int EITHER = 2;
  localparam int EXCHANGED = 3;

  localparam int FAULTS = 32;
  localparam int SINGLE_FAULTS = 19;
  localparam int SATURATION_FAULT = SINGLE_FAULTS;
  localparam int RESET_FAULT = SINGLE_FAULTS + 1;
  localparam int FAULT_START = 40000;
  localparam int FAULT_SPACING = 1000;
  localparam int FAULT_LENGTH = 480;
  localparam int SATURATION_WORDS = 65600;

  // power-on state is not judged: the gates open by cycle 4 and 13 more edges fill the data path
  localparam int FIRST_JUDGED = 24;
  localparam int RESET_RUN = 4;
  localparam int DRAIN_RUN = 24;
  localparam real PCLK_OFFSET = 3.217;

  // a write to CONTROL or the map is performed this many clk edges after the first clk edge that follows the
  // pclk edge taking it
  localparam int COMMAND_EDGES = 3;

  // reset split
  localparam int PORT_REGISTERS = 15;
  localparam int SPLIT_REGISTERS = 10;
  localparam real SPLIT_STEP = 0.1;
  localparam int SPLIT_RESET = 20;
  localparam int SPLIT_WORD = 77;
  // an access cut by a core reset is answered within the shortest reset, 16 clk cycles
  localparam int CUT_CYCLES = 5;
  // five times the 4 wait states of a register access
  localparam int ANSWER_CYCLES = 20;
  localparam int DUT_SIDE = 0;
  localparam int SHADOW_SIDE = 1;
`ifdef BENCH_INSIDE
  localparam bit SPLIT_FORCES = 1;
`else
  localparam bit SPLIT_FORCES = 0;
`endif

  // pclk stop
  localparam int STOP_PHASES = 8;
  localparam int STOP_RESET = 20;
  localparam int STOP_IN_RESET = 10;
  localparam int STOP_SHORT_WAIT = 3;
  localparam int STOP_LONG_WAIT = 100;
  localparam int STOP_WORD = 150;

  // reset answer sweep
  localparam int ID_READ = 0;
  localparam int MAP_READ = 1;
  localparam int COUNTER_READ = 2;
  localparam int REFUSED_WRITE = 3;
  localparam int ENDED_PSLVERR = 0;
  localparam int ENDED_BEFORE = 1;
  localparam int ENDED_FIRST = 2;
  localparam int ENDED_WRONG = 3;
  localparam int ANSWER_PHASES = 2;
  localparam int ANSWER_RESET = 20;
  localparam int ANSWER_WORD = 60;
  localparam int REFUSED_WORD = 61;
  localparam int ANSWER_PORT = 3;
  localparam int ANSWER_ERRORS = 12;
  localparam real ANSWER_STEP = 0.25;
  // fall offsets end in 0.125 or 0.625 ns, which keeps every fall off the clk and pclk edges
  localparam real FALL_FIRST = 0.125;
  // each counter trial needs a fill and a page flip first, about 9400 clk cycles, so the counter read is swept
  // in coarser steps over the last pclk period of the access alone
  localparam real COUNTER_STEP = 0.5;
  localparam real COUNTER_LEAD = 4.0;

  // reset skew
  localparam int COMMIT_WRITE = 0;
  localparam int MAP_WRITE = 1;
  localparam int ALARM_CLEAR = 2;
  localparam int COUNTER_CLEAR = 3;
  localparam int SKEW_DELAYS = 3;
  localparam int SKEW_WAIT = 30;
  localparam int SKEW_WORD = 300;
  localparam int SKEW_SETTLE = 8;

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

  // port copies
  // Stimulus written from class methods does not wake the design's continuous
  // logic in this simulator, so module code copies it to the ports well ahead
  // of each clock edge.
  logic dut_rst_n = 0;
  logic dut_presetn = 0;
  logic dut_frame_start = 0;
  logic [WIDTH-1:0] dut_ingress_data = '0;
  logic dut_apb_psel = 0;
  logic dut_apb_penable = 0;
  logic dut_apb_pwrite = 0;
  logic [11:0] dut_apb_paddr = '0;
  logic [31:0] dut_apb_pwdata = '0;
  logic [3:0] dut_apb_pstrb = '0;
  logic dut_scan_en = 0;
  logic [19:0] dut_scan_in = '0;


  xc_core dut (
    .clk(clk),
    .rst_n(dut_rst_n),
    .pclk(pclk),
    .presetn(dut_presetn),
    .frame_start(dut_frame_start),
    .ingress_data(dut_ingress_data),
    .egress_data(egress_data),
    .apb_psel(dut_apb_psel),
    .apb_penable(dut_apb_penable),
    .apb_pwrite(dut_apb_pwrite),
    .apb_paddr(dut_apb_paddr),
    .apb_pwdata(dut_apb_pwdata),
    .apb_pstrb(dut_apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .alarm_settings(alarm_settings),
    .alarm_parity(alarm_parity),
    .alarm_map(alarm_map),
    .alarm_address(alarm_address),
    .scan_en(dut_scan_en),
    .scan_in(dut_scan_in),
    .scan_out(scan_out)
  );

  logic shadow_rst_n = 0;
  bit split_hold = 0;

  real clk_period = 12.86;
  real pclk_period = 40.0;
  real pclk_stretch = 0.0;
  bit running = 1;

  initial begin
    while (running) begin
      dut_rst_n = rst_n;
      shadow_rst_n = rst_n | split_hold;
      dut_presetn = presetn;
      dut_frame_start = frame_start;
      dut_ingress_data = ingress_data;
      dut_apb_psel = apb_psel;
      dut_apb_penable = apb_penable;
      dut_apb_pwrite = apb_pwrite;
      dut_apb_paddr = apb_paddr;
      dut_apb_pwdata = apb_pwdata;
      dut_apb_pstrb = apb_pstrb;
      dut_scan_en = scan_en;
      dut_scan_in = scan_in;
      #1;
    end
  end

  int cycle = 0;

  int errors = 0;
  int watchdog_cycles = 100000;
  string test_name = "workload";
  string case_directory = "tests/cases";

  // test cases
  string case_name [CASES];
  int case_count = 0;
  logic [31:0] map_of [CASES][MAP_WORDS];
  logic [4:0] perm_of [CASES][ENTRIES];
  logic [31:0] status_of [CASES];
  logic [31:0] file_words [ENTRIES];
  logic [4:0] completion [PORTS];

  // traffic model
  int slot = 0;
  int next_frame = -1;
  int frame_period = FRAME_CYCLES;
  bit hold_frames = 0;
  int frames = 0;
  int active_case = NONE;
  bit active_valid = 0;
  bit active_equipped = 0;
  bit expected_page = 0;
  bit armed_known = 0;
  int armed_case = NONE;
  bit armed_equipped = 0;
  bit uncertain_pending = 0;
  bit uncertain = 0;
  int uncertain_new = NONE;
  int uncertain_old = NONE;
  int uncertain_from = 0;
  bit measuring = 0;
  int window_words = 0;
  longint window_correct = 0;
  int checked_words = 0;

  int ring_word [RING];
  logic [WIDTH-1:0] ring_data [RING];
  logic [WIDTH-1:0] ring_egress [RING];
  int ring_slot [RING];
  int ring_mode [RING];
  int ring_case [RING];
  int ring_other [RING];
  bit ring_measured [RING];
  bit match_new [LOG_WORDS];
  bit match_old [LOG_WORDS];

  // parity error injection and what it should cause
  int inject_length [PORTS][4];
  int inject_from = 0;
  int inject_until = 0;
  int egress_of [PORTS];
  int expected_count [4][PORTS + 1];
  logic [3:0] parity_events = '0;
  bit map_event = 0;
  bit alarm_watch = 0;

  // settings faults planted in the SRAM models by +sram_fault
  int fault_total = 0;
  int fault_sram [FAULTS];
  int fault_bit [FAULTS];
  int fault_address [FAULTS];
  int fault_from [FAULTS];
  int fault_until [FAULTS];
  logic [3:0] settings_events = '0;
  bit address_event = 0;

  bit apb_reset_watch = 0;

  // reset split
  int split_countdown = 0;
  bit split_done = 0;
  logic [PORT_REGISTERS-1:0] split_mask = '0;
  logic [PORT_REGISTERS-1:0] split_before = '0;
  logic [PORT_REGISTERS-1:0] split_differ = '0;

  // fall of rst_n placed from the pclk edge that samples a setup phase
  int fall_countdown = 0;
  real fall_offset = 0.0;
  bit fall_done = 0;
  int fall_edges = 0;

  // request synchroniser held back, and the core side's outputs seen meanwhile
  int skew_delay = 0;
  bit skew_armed = 0;
  bit skew_held = 0;
  bit skew_watch = 0;
  logic [5:0] skew_seen = '0;

  // edges of frame starts and map alarms
  int frame_word = NONE;
  int alarm_map_rise = NONE;
  logic last_alarm_map = 0;

  // partition clocks, seen as egress words that move
  logic [WIDTH-1:0] last_egress = '0;
  logic [3:0] clock_seen [LOG_WORDS];
  int logged_cycle = NONE;
  bit sampled_rst_n = 0;
  int reset_fall = 0;
  int reset_rise = 0;
  bit reset_check_due = 0;
  int clocks_from = NONE;
  int drain_word = NONE;
  int gate_delay = NONE;
  int bridge_delay = NONE;

  // apb master
  int apb_start = 0;
  int apb_end = 0;
  int apb_transfers = 0;
  bit apb_aborted = 0;
  int pclk_edges = 0;
  bit apb_taken = 0;
  int apb_take_cycle = 0;
  int apb_take_edges = 0;
  int apb_answer_edges = 0;
  int frame_after_take = NONE;

  // map
  logic [31:0] map_shadow [MAP_WORDS];
  bit map_known [MAP_WORDS];
  int map_case = NONE;

  // commit, fill and swap
  int commit_low = 0;
  int commit_high = 0;
  int commit_cycle = 0;
  int fill_case = NONE;
  int fill_upper_max = 0;
  bit fill_armed = 0;
  int armed_from = 0;

  // timed tasks would be inlined at every call, so they are static methods of a class,
  // which are compiled once
  class bench;

    static function void fail(input string message);
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void note(input string message);
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction

    static function bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        return 0;
      end
      $fclose(handle);
      return 1;
    endfunction

    static function logic [7:0] map_entry(input int index, input int slot_number, input int egress_port);
      return map_of[index][8 * slot_number + egress_port / 4][8 * (egress_port % 4) +: 8];
    endfunction

    static function bit case_equipped(input int index);
      return status_of[index][ACTIVE_EQUIPPED];
    endfunction

    static function bit case_fails(input int index);
      return status_of[index][FILL_ERROR];
    endfunction

    // equipped outputs first, then the unused inputs in ascending order
    static function void complete_slot(input int index, input int slot_number);
      bit used [PORTS];
      int next_free;
      logic [7:0] entry;
      for (int port = 0; port < PORTS; port++) begin
        used[port] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        entry = map_entry(index, slot_number, port);
        if (entry[5]) begin
          used[entry[4:0]] = 1;
        end
      end
      next_free = 0;
      for (int port = 0; port < PORTS; port++) begin
        entry = map_entry(index, slot_number, port);
        if (entry[5]) begin
          completion[port] = entry[4:0];
        end else begin
          while (next_free < PORTS && used[next_free]) begin
            next_free++;
          end
          completion[port] = 5'(next_free);
          next_free++;
        end
      end
    endfunction

    static function bit map_has_connection(input int index);
      for (int slot_number = 0; slot_number < SLOTS; slot_number++) begin
        for (int port = 0; port < PORTS; port++) begin
          if ((map_entry(index, slot_number, port) & 8'h20) != 0) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // the perm file and the completion rule must agree
    static function void cross_check(input int index);
      int mismatches;
      mismatches = 0;
      if (!case_fails(index) && map_has_connection(index) != case_equipped(index)) begin
        fail($sformatf("case %s: status file equipped bit %0d disagrees with its map", case_name[index], case_equipped(index)));
      end
      if (case_fails(index) || !case_equipped(index)) begin
        return;
      end
      for (int slot_number = 0; slot_number < SLOTS; slot_number++) begin
        complete_slot(index, slot_number);
        for (int port = 0; port < PORTS; port++) begin
          if (completion[port] != perm_of[index][PORTS * slot_number + port]) begin
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("case %s: %0d perm entries differ from the completed map", case_name[index], mismatches));
      end
    endfunction

    static function int find_case(input string name);
      for (int index = 0; index < case_count; index++) begin
        if (case_name[index] == name) begin
          return index;
        end
      end
      return NONE;
    endfunction

    static task load_case(input string name, output int index);
      string prefix;
      index = find_case(name);
      if (index != NONE) begin
        return;
      end
      prefix = {case_directory, "/", name};
      if (!file_exists({prefix, ".map.hex"}) || !file_exists({prefix, ".status.hex"})) begin
        $display("BENCH FAIL test case %s is missing", prefix);
        $finish;
      end
      index = case_count;
      case_count++;
      case_name[index] = name;

      $readmemh({prefix, ".status.hex"}, file_words);
      status_of[index] = file_words[0];

      file_words[MAP_WORDS - 1] = 32'hDEAD_BEEF;
      $readmemh({prefix, ".map.hex"}, file_words);
      if (file_words[MAP_WORDS - 1] == 32'hDEAD_BEEF) begin
        fail($sformatf("%s.map.hex is short", prefix));
      end
      for (int word = 0; word < MAP_WORDS; word++) begin
        map_of[index][word] = file_words[word];
      end

      // a map that fails its fill has no perm file
      if (case_fails(index)) begin
        return;
      end
      if (!file_exists({prefix, ".perm.hex"})) begin
        $display("BENCH FAIL test case %s has no perm file", prefix);
        $finish;
      end
      for (int line = 0; line < ENTRIES; line++) begin
        file_words[line] = 32'hFFFF_FFFF;
      end
      $readmemh({prefix, ".perm.hex"}, file_words);
      for (int line = 0; line < ENTRIES; line++) begin
        if (file_words[line] > 31) begin
          fail($sformatf("%s.perm.hex line %0d holds %h", prefix, line, file_words[line]));
        end
        perm_of[index][line] = file_words[line][4:0];
      end
      cross_check(index);
    endtask

    // same map with outputs 0 and 1 exchanged in every slot
    static function int make_variant(input int base);
      int index;
      logic [31:0] word;
      index = case_count;
      case_count++;
      case_name[index] = {case_name[base], "_exchanged"};
      status_of[index] = status_of[base];
      for (int word_index = 0; word_index < MAP_WORDS; word_index++) begin
        word = map_of[base][word_index];
        if (word_index % 8 == 0) begin
          word = {word[31:16], word[7:0], word[15:8]};
        end
        map_of[index][word_index] = word;
      end
      for (int slot_number = 0; slot_number < SLOTS; slot_number++) begin
        complete_slot(index, slot_number);
        for (int port = 0; port < PORTS; port++) begin
          perm_of[index][PORTS * slot_number + port] = completion[port];
        end
      end
      return index;
    endfunction

    static function bit word_matches(input logic [WIDTH-1:0] egress, input int entry, input int index);
      int slot_number;
      if (index == NONE) begin
        return 1;
      end
      slot_number = ring_slot[entry];
      for (int port = 0; port < PORTS; port++) begin
        if (egress[36 * port +: 36] !== ring_data[entry][36 * perm_of[index][PORTS * slot_number + port] +: 36]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function void sample_egress();
      logic [WIDTH-1:0] egress;
      int word;
      int entry;
      int correct;
      int source;
      egress = egress_data;
      ring_egress[cycle % RING] = egress;
      word = cycle - LATENCY;
      if (word < 0) begin
        return;
      end
      entry = word % RING;
      if (ring_word[entry] != word) begin
        return;
      end

      if (ring_measured[entry]) begin
        window_words++;
      end
      if (ring_mode[entry] == STRICT) begin
        correct = 0;
        for (int port = 0; port < PORTS; port++) begin
          source = perm_of[ring_case[entry]][PORTS * ring_slot[entry] + port];
          if (egress[36 * port +: 36] === ring_data[entry][36 * source +: 36]) begin
            correct++;
          end else if (errors >= REPORT_LIMIT) begin
            errors++;
          end else begin
            fail($sformatf("word %0d slot %0d egress %0d is %h, expected %h from input %0d (%s)",
                           word, ring_slot[entry], port, egress[36 * port +: 36], ring_data[entry][36 * source +: 36],
                           source, case_name[ring_case[entry]]));
          end
        end
        checked_words++;
        if (ring_measured[entry]) begin
          window_correct += correct;
        end
      end else if (ring_mode[entry] == EITHER) begin
        match_new[word % LOG_WORDS] = word_matches(egress, entry, ring_case[entry]);
        match_old[word % LOG_WORDS] = word_matches(egress, entry, ring_other[entry]);
      end else if (ring_mode[entry] == EXCHANGED) begin
        check_exchanged(egress, entry);
      end
    endfunction

    // an inverted element bit exchanges the two words that pass through the element
    static function void check_exchanged(input logic [WIDTH-1:0] egress, input int entry);
      int wrong [PORTS];
      int count;
      int source;
      count = 0;
      for (int port = 0; port < PORTS; port++) begin
        source = perm_of[ring_case[entry]][PORTS * ring_slot[entry] + port];
        if (egress[36 * port +: 36] !== ring_data[entry][36 * source +: 36]) begin
          wrong[count] = port;
          count++;
        end
      end
      if (count != 2 || egress[36 * wrong[0] +: 36] !== expected_word(entry, wrong[1])
          || egress[36 * wrong[1] +: 36] !== expected_word(entry, wrong[0])) begin
        fail($sformatf("word %0d slot %0d with an inverted element bit: %0d egress ports differ, not two exchanged",
                       ring_word[entry], ring_slot[entry], count));
      end
      checked_words++;
    endfunction

    static function logic [35:0] expected_word(input int entry, input int port);
      return ring_data[entry][36 * perm_of[ring_case[entry]][PORTS * ring_slot[entry] + port] +: 36];
    endfunction

    static function void count_injection(input int port, input int k);
      if (uncertain) begin
        fail("bench: parity error injected while the page is uncertain");
        return;
      end
      if (active_case == NONE) begin
        return;
      end
      if (expected_count[k][egress_of[port]] < 16'hFFFF) begin
        expected_count[k][egress_of[port]]++;
      end
      parity_events[k] = 1;
    endfunction

    // settings bus bits are 28:0 of SRAMs 0 to 3 and 24:0 of SRAM 4, the rest is tag and address check
    static function bit settings_bit(input int sram, input int bit_index);
      return sram < 4 ? bit_index <= 28 : bit_index <= 24;
    endfunction

    static function bit piece_parity_bit(input int sram, input int bit_index);
      case (sram)
        0: return bit_index == 16 || bit_index == 28;
        1: return bit_index == 5 || bit_index == 22 || bit_index == 28;
        2: return bit_index == 11 || bit_index == 28;
        3: return bit_index == 8 || bit_index == 21 || bit_index == 28;
        default: return bit_index == 8 || bit_index == 24;
      endcase
    endfunction

    // the SRAMs capture the address of a word two edges after it is presented
    static function int apply_faults(input int word);
      int result;
      result = NO_CHECK;
      if (active_case == NONE || uncertain) begin
        return result;
      end
      for (int index = 0; index < fault_total; index++) begin
        if (word + 2 >= fault_from[index] && word + 2 < fault_until[index] && fault_address[index] == 64 * int'(expected_page) + slot) begin
          if (!settings_bit(fault_sram[index], fault_bit[index])) begin
            address_event = 1;
          end else begin
            settings_events = 4'hF;
            for (int k = 0; k < 4; k++) begin
              if (expected_count[k][PORTS] < 16'hFFFF) begin
                expected_count[k][PORTS]++;
              end
            end
            if (!piece_parity_bit(fault_sram[index], fault_bit[index])) begin
              result = EXCHANGED;
            end
          end
        end
      end
      return result;
    endfunction

    static function void present_word();
      logic [WIDTH-1:0] data;
      logic [31:0] random;
      logic [8:0] value;
      int word;
      int entry;
      bit start;
      word = cycle;
      start = 0;
      if (word == next_frame) begin
        if (hold_frames) begin
          next_frame = word + 1;
        end else begin
          start = 1;
        end
      end

      if (start) begin
        slot = 0;
        frames++;
        frame_word = word;
        next_frame = frame_period > 0 ? word + frame_period : -1;
        if (armed_known && word >= armed_from) begin
          active_case = armed_case;
          active_valid = 1;
          active_equipped = armed_equipped;
          expected_page = ~expected_page;
          armed_known = 0;
          armed_from = 0;
          if (clocks_from != NONE) begin
            expect_clocks(clocks_from, word, "from the commit to the page flip");
            clocks_from = NONE;
          end
          drain_word = word;
        end else if (uncertain_pending) begin
          uncertain = 1;
          uncertain_pending = 0;
          uncertain_from = word;
        end
      end else begin
        slot = (slot + 1) % SLOTS;
      end

      if (active_case != NONE) begin
        for (int port = 0; port < PORTS; port++) begin
          egress_of[perm_of[active_case][PORTS * slot + port]] = port;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        random = $urandom;
        for (int k = 0; k < 4; k++) begin
          value[7:0] = random[8 * k +: 8];
          value[8] = ~^random[8 * k +: 8];
          if (word >= inject_from && word < inject_from + inject_length[port][k]) begin
            value[8] = ~value[8];
            count_injection(port, k);
          end
          data[36 * port + 9 * k +: 9] = value;
        end
      end

      entry = word % RING;
      ring_word[entry] = word;
      ring_data[entry] = data;
      ring_slot[entry] = slot;
      ring_measured[entry] = measuring;
      ring_case[entry] = active_case;
      ring_other[entry] = NONE;
      if (uncertain) begin
        ring_mode[entry] = EITHER;
        ring_case[entry] = uncertain_new;
        ring_other[entry] = uncertain_old;
      end else if (active_case != NONE && rst_n) begin
        ring_mode[entry] = fault_total != 0 && apply_faults(word) == EXCHANGED ? EXCHANGED : STRICT;
      end else begin
        ring_mode[entry] = NO_CHECK;
      end

      frame_start = start;
      ingress_data = data;
    endfunction

    static function void watch_alarms();
      if (!alarm_watch) begin
        return;
      end
      if ((alarm_settings & ~settings_events) !== 4'b0) begin
        fail($sformatf("alarm_settings is %b without a settings fault", alarm_settings));
      end
      if (alarm_address !== 1'b0 && !address_event) begin
        fail("alarm_address is set without an address fault");
      end
      if ((alarm_parity & ~parity_events) !== 4'b0) begin
        fail($sformatf("alarm_parity is %b, only %b had errors", alarm_parity, parity_events));
      end
      if (alarm_map !== 1'b0 && !map_event) begin
        fail("alarm_map is set without a failed fill");
      end
    endfunction

    // partition k moved when any of its egress bytes changed, which ingress that is random in every cycle makes
    // certain at each edge of its clock
    static function void log_clocks();
      logic [3:0] moved;
      logic [WIDTH-1:0] egress;
      egress = egress_data;
      moved = '0;
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (egress[36 * port + 9 * k +: 9] !== last_egress[36 * port + 9 * k +: 9]) begin
            moved[k] = 1;
          end
        end
      end
      clock_seen[cycle % LOG_WORDS] = moved;
      logged_cycle = cycle;
      last_egress = egress;

      // rst_n acts two edges after it changes, and the enable register takes one more
      if (reset_check_due && cycle > reset_rise + 2 + RESET_RUN) begin
        reset_check_due = 0;
        expect_clocks(reset_fall + 4 > FIRST_JUDGED ? reset_fall + 4 : FIRST_JUDGED, reset_rise + 2 + RESET_RUN,
                      "in a core reset or the cycles after it");
      end
      if (drain_word != NONE && cycle > drain_word + 1 + DRAIN_RUN) begin
        expect_clocks(drain_word + 2, drain_word + 1 + DRAIN_RUN, "after a page flip");
        drain_word = NONE;
      end
    endfunction

    static function void expect_clocks(input int from, input int last, input string what);
      if (last > logged_cycle) begin
        fail($sformatf("bench: partition clocks checked up to cycle %0d, logged up to %0d", last, logged_cycle));
      end
      for (int at = from; at <= last; at++) begin
        if (clock_seen[at % LOG_WORDS] != 4'hF) begin
          fail($sformatf("partition clocks %b stood still in cycle %0d of %0d to %0d, %s", ~clock_seen[at % LOG_WORDS],
                         at, from, last, what));
          return;
        end
      end
    endfunction

    static function int first_clock(input int from, input int last);
      for (int at = from; at <= last && at <= logged_cycle; at++) begin
        if (clock_seen[at % LOG_WORDS] != 0) begin
          return at;
        end
      end
      return NONE;
    endfunction

    static function bit counter_register(input logic [11:0] address);
      return address >= 12'h200 && address < 12'h600 && address[7:2] <= 6'd32;
    endfunction

    // a counter access on stopped partitions runs their clocks once, for at least the two edges of select and count
    static function void check_access_clocks(input logic [11:0] address);
      int starts;
      int length;
      bit running;
      string pattern;
      if (clock_seen[(apb_start - 1) % LOG_WORDS] != 0 || clock_seen[apb_start % LOG_WORDS] != 0) begin
        return;
      end
      for (int k = 0; k < 4; k++) begin
        starts = 0;
        length = 0;
        running = 0;
        for (int at = apb_start + 1; at <= logged_cycle; at++) begin
          if (clock_seen[at % LOG_WORDS][k] && !running) begin
            starts++;
          end
          if (clock_seen[at % LOG_WORDS][k] && starts == 1) begin
            length++;
          end
          running = clock_seen[at % LOG_WORDS][k];
        end
        if (starts != 1 || length < 2) begin
          pattern = "";
          for (int at = apb_start + 1; at <= logged_cycle; at++) begin
            pattern = {pattern, clock_seen[at % LOG_WORDS][k] ? "1" : "0"};
          end
          fail($sformatf("counter access to %h: partition %0d clock started %0d times in cycles %0d to %0d (%s)",
                         address, k, starts, apb_start + 1, logged_cycle, pattern));
        end
      end
    endfunction

    static task wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task wait_until(input int target);
      while (cycle < target) begin
        @(negedge clk);
      end
    endtask

    // an access left unanswered after limit access-phase edges is abandoned with answered 0
    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int limit, output logic [31:0] read_data, output bit error, output bit answered);
      @(negedge pclk);
      apb_access_now(write, address, data, strobe, limit, read_data, error, answered);
    endtask

    // setup phase driven at once, so pclk must be low and more than 1 ns from its next rising edge
    static task apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int limit, output logic [31:0] read_data, output bit error, output bit answered);
      int waited;
      read_data = '0;
      error = 1;
      answered = 0;
      apb_aborted = 0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : $urandom;
      apb_pstrb = write ? strobe : 4'b0;
      apb_start = cycle;
      apb_transfers++;
      apb_taken = 0;
      @(negedge pclk);
      apb_penable = 1;
      waited = 0;
      forever begin
        #1;
        if (!presetn) begin
          apb_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > limit) begin
          break;
        end
        @(negedge pclk);
      end
      if (apb_aborted || waited > limit) begin
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      answered = 1;
      apb_answer_edges = pclk_edges;
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_end = cycle;
      if (!error && counter_register(address)) begin
        check_access_clocks(address);
      end
      if (!write && error && read_data !== 32'h0) begin
        fail($sformatf("read of %h answered with PSLVERR returned %h", address, read_data));
      end
      @(posedge pclk);
      #1;
      apb_psel = 0;
      apb_penable = 0;
    endtask

    static task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
      bit answered;
      apb_access(write, address, data, strobe, 1000, read_data, error, answered);
      if (!answered && !apb_aborted) begin
        $display("BENCH FAIL APB access to %h never completed", address);
        $finish;
      end
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      apb_transfer(0, address, '0, '0, data, error);
      if (error) begin
        fail($sformatf("read of %h answered with PSLVERR", address));
      end
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_transfer(1, address, data, 4'hF, unused, error);
      if (error) begin
        fail($sformatf("write of %h to %h answered with PSLVERR", data, address));
      end
    endtask

    static task expect_read_error(input logic [11:0] address);
      logic [31:0] data;
      bit error;
      apb_transfer(0, address, '0, '0, data, error);
      if (!error) begin
        fail($sformatf("read of %h was not refused", address));
      end
    endtask

    static task expect_write_error(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_transfer(1, address, data, 4'hF, unused, error);
      if (!error) begin
        fail($sformatf("write of %h to %h was not refused", data, address));
      end
    endtask

    static task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    static function string status_text(input logic [31:0] status);
      return $sformatf("page %0d valid %0d equipped %0d shadow %0d busy %0d armed %0d error %0d done %0d code %0d slot %0d output %0d",
                       status[0], status[1], status[2], status[3], status[4], status[5], status[6], status[7],
                       status[9:8], status[21:16], status[28:24]);
    endfunction

    static task read_status(output logic [31:0] status);
      reg_read(STATUS_ADDRESS, status);
      if ((status & ~STATUS_DEFINED) != 0) begin
        fail($sformatf("STATUS undefined bits set: %h", status));
      end
    endtask

    static task expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) !== (expected & mask)) begin
        fail($sformatf("%s: STATUS is %s, expected %s under mask %h", what, status_text(status), status_text(expected), mask));
      end
    endtask

    static function logic [31:0] page_state();
      logic [31:0] state;
      state = '0;
      state[ACTIVE_PAGE] = expected_page;
      state[ACTIVE_VALID] = active_valid;
      state[ACTIVE_EQUIPPED] = active_equipped;
      return state;
    endfunction

    static task expect_alarm(input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(ALARM_ADDRESS, data);
      if (data !== expected) begin
        fail($sformatf("%s: ALARM reads %h, expected %h", what, data, expected));
      end
      if ({alarm_address, alarm_map, alarm_parity, alarm_settings} !== data[9:0]) begin
        fail($sformatf("%s: alarm outputs %b differ from ALARM %h", what,
                       {alarm_address, alarm_map, alarm_parity, alarm_settings}, data));
      end
    endtask

    static function logic [11:0] map_address(input int word);
      return MAP_ADDRESS + 12'(4 * word);
    endfunction

    static task write_map_word(input int word, input logic [31:0] value);
      reg_write(map_address(word), value);
      map_shadow[word] = value;
      map_known[word] = 1;
    endtask

    static task load_map(input int index);
      for (int word = 0; word < MAP_WORDS; word++) begin
        if (!map_known[word] || map_shadow[word] !== map_of[index][word]) begin
          write_map_word(word, map_of[index][word]);
        end
      end
      map_case = index;
    endtask

    static task expect_map(input int first, input int last);
      for (int word = first; word <= last; word++) begin
        expect_register(map_address(word), map_shadow[word], $sformatf("map word %0d", word));
      end
    endtask

    static task commit_map();
      logic [31:0] unused;
      logic [31:0] expected;
      bit error;
      if (case_fails(map_case)) begin
        map_event = 1;
      end
      apb_transfer(1, CONTROL_ADDRESS, COMMIT, 4'hF, unused, error);
      if (error) begin
        fail($sformatf("commit of %s refused", case_name[map_case]));
      end
      commit_low = apb_start + 1;
      commit_high = apb_end;
      commit_cycle = apb_take_cycle;
      clocks_from = commit_high + 1;
      fill_case = map_case;
      fill_armed = 0;
      expected = page_state();
      expected[FILL_BUSY] = 1;
      expect_status(32'hFFFF_FFFF, expected, "after commit");
    endtask

    static task expect_commit_refused();
      expect_write_error(CONTROL_ADDRESS, COMMIT);
    endtask

    // poll STATUS around the expected end of the fill and bracket its length
    static task await_fill();
      logic [31:0] expected;
      logic [31:0] status;
      bit stops;
      int earliest;
      int latest;
      int busy_start;
      int lower;
      int upper;
      expected = status_of[fill_case];
      stops = case_fails(fill_case);
      if (stops) begin
        earliest = commit_low + SLOT_CYCLES * int'(expected[21:16]);
        latest = commit_high + SLOT_CYCLES * (int'(expected[21:16]) + 2);
      end else begin
        earliest = commit_low + FILL_CYCLES;
        latest = commit_high + FILL_CYCLES;
      end
      wait_until(earliest - 100);
      hold_frames = 1;
      wait_until(earliest - 60);
      busy_start = NONE;
      forever begin
        read_status(status);
        if (!status[FILL_BUSY]) begin
          break;
        end
        busy_start = apb_start;
        if (cycle > latest + 400) begin
          fail($sformatf("fill of %s still busy at cycle %0d", case_name[fill_case], cycle));
          hold_frames = 0;
          return;
        end
      end
      if (busy_start == NONE) begin
        fail("bench: the fill ended before the first poll");
        busy_start = commit_high;
      end
      lower = busy_start - commit_high;
      upper = apb_end - commit_low;
      expect_clocks(clocks_from, busy_start, "during the fill");

      if (stops) begin
        if (upper < SLOT_CYCLES * int'(expected[21:16]) || lower > SLOT_CYCLES * (int'(expected[21:16]) + 2)) begin
          fail($sformatf("fill of %s stopped after %0d to %0d cycles, not in slot %0d", case_name[fill_case],
                         lower, upper, expected[21:16]));
        end
        if ((status & ERROR_FIELDS) !== (expected & ERROR_FIELDS) || status[SWAP_ARMED] || status[SHADOW_VALID]) begin
          fail($sformatf("fill of %s stopped with STATUS %s, expected %s", case_name[fill_case], status_text(status),
                         status_text(expected)));
        end
      end else begin
        note($sformatf("fill of %s took %0d to %0d cycles", case_name[fill_case], lower, upper));
        if (lower > FILL_CYCLES + 1 || upper < FILL_CYCLES - 1) begin
          fail($sformatf("fill of %s took %0d to %0d cycles, not %0d", case_name[fill_case], lower, upper, FILL_CYCLES));
        end
        if (upper > fill_upper_max) begin
          fill_upper_max = upper;
        end
        if (!status[SWAP_ARMED] || !status[SHADOW_VALID] || status[FILL_ERROR] || status[9:8] != 0) begin
          fail($sformatf("fill of %s ended with STATUS %s", case_name[fill_case], status_text(status)));
        end
        armed_case = case_equipped(fill_case) ? fill_case : NONE;
        armed_equipped = case_equipped(fill_case);
        armed_known = 1;
        fill_armed = 1;
      end
      if ((status & 32'h7) !== page_state()) begin
        fail($sformatf("active page changed during the fill: %s", status_text(status)));
      end
      hold_frames = 0;
    endtask

    static task swap_now();
      int target;
      logic [31:0] expected;
      if (armed_known) begin
        target = cycle + 3;
        next_frame = target;
        wait_until(target + 2);
      end
      expected = page_state();
      expected[SWAP_DONE] = 1;
      expect_status(32'h0000_00F7, expected, "after the swap");
    endtask

    static task fill_and_swap(input int index);
      load_map(index);
      commit_map();
      await_fill();
      if (fill_armed) begin
        swap_now();
      end
    endtask

    // an open flip is checked against both pages and settled by STATUS
    static task open_flip(input int index, input int word);
      uncertain_new = case_equipped(index) ? index : NONE;
      uncertain_old = active_case;
      uncertain_pending = 1;
      clocks_from = NONE;
      next_frame = word;
    endtask

    static task settle_flip(input bit flipped, input int index);
      int last;
      int first_bad;
      @(negedge clk);
      last = cycle;
      if (!uncertain) begin
        uncertain_pending = 0;
        return;
      end
      uncertain = 0;
      if (flipped) begin
        active_case = uncertain_new;
        active_valid = 1;
        active_equipped = case_equipped(index);
        expected_page = ~expected_page;
      end
      wait_cycles(LATENCY + 3);
      first_bad = NONE;
      for (int word = uncertain_from; word < last; word++) begin
        if (flipped ? !match_new[word % LOG_WORDS] : !match_old[word % LOG_WORDS]) begin
          if (first_bad == NONE) begin
            first_bad = word;
          end
        end
      end
      if (first_bad != NONE) begin
        fail($sformatf("after the frame start at word %0d, word %0d (slot %0d) is not on the %s page", uncertain_from,
                       first_bad, (first_bad - uncertain_from) % SLOTS, flipped ? "new" : "old"));
      end
    endtask

    static task core_reset(input int length);
      @(negedge clk);
      alarm_watch = 0;
      rst_n = 0;
      reset_model();
      wait_cycles(length);
      rst_n = 1;
      // past the window of 3 clk and 3 pclk cycles in which an access may still be refused
      wait_cycles(16);
      alarm_watch = 1;
    endtask

    static function void reset_model();
      active_case = NONE;
      active_valid = 0;
      active_equipped = 0;
      expected_page = 0;
      armed_known = 0;
      uncertain = 0;
      uncertain_pending = 0;
      fill_armed = 0;
      armed_from = 0;
      clocks_from = NONE;
      for (int entry = 0; entry < RING; entry++) begin
        ring_mode[entry] = NO_CHECK;
      end
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port <= PORTS; port++) begin
          expected_count[k][port] = 0;
        end
      end
      parity_events = '0;
      settings_events = '0;
      address_event = 0;
      map_event = 0;
    endfunction

    static task power_on();
      rst_n = 0;
      presetn = 0;
      wait_cycles(20);
      apb_reset_watch = 1;
      @(negedge pclk);
      presetn = 1;
      @(negedge clk);
      rst_n = 1;
      repeat (4) @(negedge pclk);
      wait_cycles(4);
      alarm_watch = 1;
      if ({alarm_address, alarm_map, alarm_parity, alarm_settings} !== 10'b0) begin
        fail("alarms not 0 after reset");
      end
      expect_register(ID_ADDRESS, ID_VALUE, "ID");
      expect_status(32'hFFFF_FFFF, 32'h0, "after reset");
      expect_alarm(32'h0, "after reset");
    endtask

    // parity errors on one port and its bytes for a number of words
    static task inject(input int port, input logic [3:0] bytes, input int count);
      wait_until(inject_until + 1);
      for (int other = 0; other < PORTS; other++) begin
        for (int k = 0; k < 4; k++) begin
          inject_length[other][k] = other == port && bytes[k] ? count : 0;
        end
      end
      inject_from = cycle + 2;
      inject_until = inject_from + count;
    endtask

    // byte k of port p gets first + p * port_step + k * byte_step errors in a row
    static task inject_spread(input int first, input int port_step, input int byte_step);
      wait_until(inject_until + 1);
      inject_from = cycle + 2;
      inject_until = inject_from;
      for (int port = 0; port < PORTS; port++) begin
        for (int k = 0; k < 4; k++) begin
          inject_length[port][k] = first + port * port_step + k * byte_step;
          if (inject_from + inject_length[port][k] > inject_until) begin
            inject_until = inject_from + inject_length[port][k];
          end
        end
      end
    endtask

    static function logic [11:0] counter_address(input int k, input int port);
      return 12'h200 + 12'(256 * k) + 12'(4 * port);
    endfunction

    static task expect_counter(input int k, input int port);
      expect_register(counter_address(k, port), 32'(expected_count[k][port]), $sformatf("counter of partition %0d port %0d", k, port));
    endtask

    static task expect_counters();
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port <= PORTS; port++) begin
          expect_counter(k, port);
        end
      end
    endtask

    static task clear_alarms(input logic [31:0] bits);
      reg_write(ALARM_ADDRESS, bits);
      settings_events = settings_events & ~bits[3:0];
      parity_events = parity_events & ~bits[7:4];
      if (bits[9]) begin
        address_event = 0;
      end
      if (bits[8]) begin
        map_event = 0;
      end
    endtask

    // runs
    static task run_workload();
      int index;
      int latency;
      int found;
      bit all;
      watchdog_cycles = 40000;
      power_on();
      load_case("full_random", index);
      fill_and_swap(index);

      wait_cycles(LATENCY + 8);
      measuring = 1;
      wait_cycles(3000);
      measuring = 0;
      wait_cycles(LATENCY + 2);

      // latency from the first egress cycle that carries each sampled word
      latency = NONE;
      for (int sample = 0; sample < 8; sample++) begin
        int word;
        int entry;
        word = cycle - 50 + sample;
        entry = word % RING;
        found = NONE;
        for (int delay = 1; delay <= 40 && found == NONE; delay++) begin
          all = 1;
          for (int port = 0; port < PORTS; port++) begin
            if (ring_egress[(word + delay) % RING][36 * port +: 36] !== ring_data[entry][36 * perm_of[index][PORTS * ring_slot[entry] + port] +: 36]) begin
              all = 0;
            end
          end
          if (all) begin
            found = delay;
          end
        end
        if (ring_word[entry] != word || found == NONE || (latency != NONE && found != latency)) begin
          fail($sformatf("latency of word %0d not found or not constant (%0d)", word, found));
        end
        latency = found;
      end
      if (latency != LATENCY) begin
        fail($sformatf("latency is %0d cycles, not %0d", latency, LATENCY));
      end

      expect_alarm(32'h0, "after the workload");
      if (window_words < 2900) begin
        fail($sformatf("measured window holds only %0d words", window_words));
      end
      if (window_correct == longint'(PORTS) * window_words) begin
        $display("FIGURE words_per_cycle %0d", PORTS);
      end else begin
        $display("FIGURE words_per_cycle %0.3f", real'(window_correct) / real'(window_words));
      end
      $display("FIGURE latency_cycles %0d", latency);
    endtask

    static task run_idle();
      int index;
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      watchdog_cycles = 40000;
      power_on();
      load_case("none", index);

      // register map and refusals
      expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
      expect_write_error(ID_ADDRESS, 32'h1);
      expect_write_error(STATUS_ADDRESS, 32'hFFFF_FFFF);
      expect_read_error(12'h010);
      expect_read_error(12'h1FC);
      expect_read_error(12'h284);
      expect_read_error(12'h3FC);
      expect_read_error(12'h584);
      expect_read_error(12'h600);
      expect_read_error(12'h7FC);
      expect_read_error(12'hE00);
      expect_read_error(12'hFFC);
      expect_write_error(12'h284, 32'h0);
      expect_register(ID_ADDRESS | 12'h3, ID_VALUE, "ID with low address bits set");
      expect_counter(0, 0);
      expect_counter(3, 32);

      load_map(index);
      expect_map(0, 7);

      // byte strobes on map writes
      apb_transfer(1, map_address(5), 32'hA5C3_E1F0, 4'b0101, unused, error);
      if (error) begin
        fail("strobed map write refused");
      end
      data = map_shadow[5];
      data[7:0] = 8'hF0;
      data[23:16] = 8'hC3;
      map_shadow[5] = data;
      expect_map(5, 5);
      write_map_word(5, map_of[index][5]);

      // parity errors in words that are not valid are not counted
      inject(2, 4'b1111, 30);
      wait_cycles(40);
      expect_counter(0, 2);
      expect_alarm(32'h0, "errors before any page");

      commit_map();
      expect_status(32'h0000_0007, 32'h0, "during the fill of an empty map");
      await_fill();
      swap_now();
      expect_status(32'hFFFF_FFFF, 32'h0000_0082 | (32'(expected_page)), "empty page active");

      inject(7, 4'b1010, 40);
      wait_cycles(2000);
      expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
      reg_write(CONTROL_ADDRESS, 32'h0);
      reg_write(CONTROL_ADDRESS, CANCEL);
      expect_status(32'hFFFF_FFFF, 32'h0000_0082 | (32'(expected_page)), "after a cancel with nothing running");
      expect_alarm(32'h0, "idle");
      expect_counters();
    endtask

    static task run_engine();
      int index;
      string names [3];
      watchdog_cycles = 90000;
      names = '{"hardest", "partial", "one_connection"};
      power_on();
      foreach (names[position]) begin
        load_case(names[position], index);
        fill_and_swap(index);
        wait_cycles(3 * SLOTS);
        if (checked_words == 0) begin
          fail("no traffic checked");
        end
      end
      expect_alarm(32'h0, "after the engine run");
      if (fill_upper_max > 200 * SLOTS) begin
        fail($sformatf("fill took up to %0d cycles, more than 200 a slot", fill_upper_max));
      end
      $display("FIGURE engine_cycles_per_slot %0.2f", real'(fill_upper_max) / real'(SLOTS));
    endtask

    // sweep the frame start over the arming edge, keeping the offset between calls
    static task sweep_arming(input int index, input int attempts, input bit from_idle, inout int offset);
      int alternate;
      int chosen;
      int target;
      int flips;
      logic [31:0] status;
      bit flipped;
      alternate = make_variant(index);
      flips = 0;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        chosen = index;
        if (from_idle) begin
          core_reset(20);
          expect_status(32'hFFFF_FFFF, 32'h0, "after core reset");
        end else if (active_case == index) begin
          chosen = alternate;
        end
        load_map(chosen);
        frame_period = 0;
        next_frame = -1;
        commit_map();
        target = commit_high + FILL_CYCLES + offset;
        open_flip(chosen, target);
        wait_until(target + 30);
        read_status(status);
        flipped = status[ACTIVE_PAGE] != expected_page;
        note($sformatf("frame start %0d cycles after commit %0d..%0d: %0s", target - commit_high, commit_low, commit_high,
                       flipped ? "flip" : "no flip"));
        if (flipped && target < commit_low + FILL_CYCLES) begin
          fail("page flipped on a frame start before the fill completed");
        end
        if (!flipped && target >= commit_high + FILL_CYCLES) begin
          fail("frame start after the arming edge did not flip");
        end
        if (flipped != status[SWAP_DONE] || status[FILL_BUSY] || status[SWAP_ARMED] == flipped || !status[SHADOW_VALID] && !flipped) begin
          fail($sformatf("STATUS after the arming frame start: %s", status_text(status)));
        end
        settle_flip(flipped, chosen);
        if (!flipped) begin
          armed_case = case_equipped(chosen) ? chosen : NONE;
          armed_equipped = case_equipped(chosen);
          armed_known = 1;
          swap_now();
        end
        flips += flipped;
        wait_cycles(2 * SLOTS);
        offset += flipped ? -1 : 1;
      end
      frame_period = FRAME_CYCLES;
      next_frame = cycle + 100;
      if (flips == 0 || flips == attempts) begin
        note("the sweep did not cross the arming edge");
      end
    endtask

    static task run_swap();
      int first;
      int second;
      int third;
      int offset;
      watchdog_cycles = 200000;
      power_on();
      load_case("full_random", first);
      load_case("full_random2", second);
      load_case("reversal", third);
      fill_and_swap(first);
      wait_cycles(100);
      fill_and_swap(second);
      wait_cycles(100);
      fill_and_swap(first);
      wait_cycles(100);
      fill_and_swap(third);
      wait_cycles(100);

      // fill ending just before a frame start, from an idle page
      offset = -6;
      sweep_arming(third, 6, 1, offset);
      expect_alarm(32'h0, "after the swaps");
    endtask

    static task run_errors();
      int base;
      int parity_case;
      int duplicate_case;
      int fixed_case;
      logic [31:0] expected;
      logic [31:0] status;
      logic [31:0] data;
      watchdog_cycles = 140000;
      power_on();
      load_case("full_random", base);
      load_case("parity_error", parity_case);
      load_case("dup_error", duplicate_case);
      load_case("dup_fixed", fixed_case);
      fill_and_swap(base);

      // ingress parity errors
      inject(3, 4'b0001, 10);
      inject(17, 4'b0100, 3);
      inject(30, 4'b1000, 7);
      inject(8, 4'b0110, 1);
      inject(3, 4'b0001, 2);
      wait_cycles(40);
      expect_counters();
      expect_alarm({22'b0, 2'b00, parity_events, 4'b0}, "after parity errors");
      reg_write(ALARM_ADDRESS, 32'h0);
      expect_alarm({22'b0, 2'b00, parity_events, 4'b0}, "after writing 0 to ALARM");
      clear_alarms(32'h0000_00F0);
      expect_alarm(32'h0, "after clearing ALARM");

      // map parity error, with refusals during the fill
      load_map(parity_case);
      commit_map();
      expect_write_error(map_address(100), ~map_shadow[100]);
      expect_commit_refused();
      expect_map(100, 100);
      await_fill();
      wait_cycles(4);
      expect_alarm(32'h0000_0100, "after the parity error fill");
      next_frame = cycle + 3;
      wait_cycles(20);
      expect_status(32'h0000_00FF, page_state() | 32'h40, "frame start after the failed fill");
      clear_alarms(32'h0000_0100);
      expect_alarm(32'h0, "after clearing the map alarm");

      // duplicate, then corrected
      load_map(duplicate_case);
      commit_map();
      await_fill();
      wait_cycles(4);
      expect_alarm(32'h0000_0100, "after the duplicate fill");
      clear_alarms(32'h0000_0100);
      load_map(fixed_case);
      commit_map();
      await_fill();
      expect_write_error(map_address(3), ~map_shadow[3]);
      expect_commit_refused();
      expect_map(3, 3);
      swap_now();
      wait_cycles(2 * SLOTS);

      // armed swap withheld and cancelled, then committed again
      load_map(base);
      commit_map();
      frame_period = 0;
      next_frame = -1;
      await_fill();
      expect_commit_refused();
      armed_known = 0;
      reg_write(CONTROL_ADDRESS, CANCEL);
      expected = page_state();
      expect_status(32'h0000_00FF, expected, "after cancelling the armed swap");
      next_frame = cycle + 3;
      wait_cycles(2 * SLOTS);
      expect_status(32'h0000_00FF, expected, "frame start after the cancel");
      commit_map();
      await_fill();
      frame_period = FRAME_CYCLES;
      swap_now();

      // cancel during a fill
      load_map(fixed_case);
      commit_map();
      wait_cycles(1500);
      reg_write(CONTROL_ADDRESS, CANCEL);
      expect_status(32'h0000_03FF, page_state(), "after cancelling a fill");
      wait_cycles(2 * SLOTS);
      expect_alarm(32'h0, "after the error run");
    endtask

    static task run_resets();
      int base;
      int variant;
      int words [4];
      logic [31:0] data;
      logic [31:0] unused;
      logic [31:0] status;
      bit error;
      bit performed;
      watchdog_cycles = 120000;
      power_on();
      load_case("full_random", base);
      variant = make_variant(base);
      fill_and_swap(base);

      inject(3, 4'b0001, 20);
      inject(17, 4'b1000, 5);
      wait_cycles(40);
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (expected_count[k][port] != 0) begin
            expect_counter(k, port);
          end
        end
      end

      // core reset in traffic, access during reset and right after it
      @(negedge clk);
      alarm_watch = 0;
      rst_n = 0;
      reset_model();
      wait_cycles(4);
      expect_read_error(ID_ADDRESS);
      wait_cycles(16);
      rst_n = 1;
      apb_transfer(0, counter_address(0, 3), '0, '0, data, error);
      if (!error && data !== 32'h0) begin
        fail($sformatf("counter read right after core reset returned %h", data));
      end
      wait_cycles(4);
      alarm_watch = 1;
      expect_status(32'hFFFF_FFFF, 32'h0, "after core reset in traffic");
      expect_alarm(32'h0, "after core reset");
      expect_counters();

      // core reset during map writes
      words = '{17, 130, 255, 383};
      for (int attempt = 0; attempt < 4; attempt++) begin
        fork
          apb_transfer(1, map_address(words[attempt]), ~map_shadow[words[attempt]], 4'hF, unused, error);
          begin
            wait (apb_psel);
            wait_cycles(1 + 3 * attempt);
            alarm_watch = 0;
            rst_n = 0;
            reset_model();
          end
        join
        wait_cycles(20);
        rst_n = 1;
        wait_cycles(4);
        alarm_watch = 1;
        reg_read(map_address(words[attempt]), data);
        performed = data === ~map_shadow[words[attempt]];
        note($sformatf("map write with core reset %0d cycles in: %0s, %0s", 1 + 3 * attempt, error ? "PSLVERR" : "OKAY",
                       performed ? "performed" : "not performed"));
        if (!performed && data !== map_shadow[words[attempt]]) begin
          fail($sformatf("map word %0d is %h after a write cut by reset, neither old nor new", words[attempt], data));
        end
        if (!error && !performed) begin
          fail($sformatf("map write answered OKAY was not performed"));
        end
        map_shadow[words[attempt]] = data;
      end
      expect_map(0, MAP_WORDS - 1);

      // access in the first cycle after core reset
      @(negedge clk);
      rst_n = 0;
      alarm_watch = 0;
      wait_cycles(20);
      rst_n = 1;
      apb_transfer(1, map_address(words[0]), map_of[base][words[0]], 4'hF, unused, error);
      if (!error) begin
        map_shadow[words[0]] = map_of[base][words[0]];
      end
      wait_cycles(4);
      alarm_watch = 1;
      expect_map(words[0], words[0]);
      load_map(base);

      // core reset during a fill
      commit_map();
      wait_cycles(3000);
      core_reset(20);
      expect_status(32'hFFFF_FFFF, 32'h0, "after core reset during a fill");
      next_frame = cycle + 5;
      wait_until(commit_high + FILL_CYCLES + 50);
      expect_status(32'hFFFF_FFFF, 32'h0, "after the time the cut fill would have ended");
      fill_and_swap(base);

      // apb reset during a map write, in traffic
      fork
        apb_transfer(1, map_address(40), ~map_shadow[40], 4'hF, unused, error);
        begin
          wait (apb_psel);
          @(negedge pclk);
          @(negedge pclk);
          presetn = 0;
        end
      join
      repeat (5) @(negedge pclk);
      presetn = 1;
      apb_transfer(1, map_address(41), ~map_shadow[41], 4'hF, unused, error);
      if (error) begin
        fail("first access after APB reset answered with PSLVERR");
      end
      map_shadow[41] = ~map_shadow[41];
      reg_read(map_address(40), data);
      if (data !== map_shadow[40] && data !== ~map_shadow[40]) begin
        fail($sformatf("map word 40 is %h after a write cut by APB reset", data));
      end
      map_shadow[40] = data;
      expect_map(41, 41);
      expect_register(ID_ADDRESS, ID_VALUE, "ID after APB reset");
      load_map(variant);

      // apb reset during a fill
      commit_map();
      wait_cycles(2500);
      @(negedge pclk);
      presetn = 0;
      repeat (4) @(negedge pclk);
      presetn = 1;
      read_status(status);
      if (!status[FILL_BUSY]) begin
        fail($sformatf("fill stopped by APB reset: %s", status_text(status)));
      end
      await_fill();
      swap_now();
      wait_cycles(2 * SLOTS);
      expect_alarm(32'h0, "after the reset run");
    endtask

    // cancel racing the frame start that would flip the page
    static task cancel_race(input int index, input int alternate, input int offset);
      int chosen;
      int target;
      int cancel_start;
      int cancel_end;
      logic [31:0] status;
      logic [31:0] unused;
      bit error;
      bit flipped;
      chosen = active_case == index ? alternate : index;
      load_map(chosen);
      commit_map();
      frame_period = 0;
      next_frame = -1;
      await_fill();
      armed_known = 0;
      open_flip(chosen, -1);
      fork
        apb_transfer(1, CONTROL_ADDRESS, CANCEL, 4'hF, unused, error);
        begin
          wait (apb_psel);
          target = cycle + offset;
          next_frame = target;
        end
      join
      cancel_start = apb_start;
      cancel_end = apb_end;
      if (error) begin
        fail("cancel refused");
      end
      wait_until(target + 10);
      read_status(status);
      flipped = status[ACTIVE_PAGE] != expected_page;
      note($sformatf("frame start %0d cycles after the cancel started: %0s", target - cancel_start, flipped ? "flip" : "no flip"));
      if (flipped && target >= cancel_end) begin
        fail("page flipped although the cancel came first");
      end
      if (!flipped && target + 1 < cancel_start) begin
        fail("page did not flip although the frame start came first");
      end
      if (status[SWAP_DONE] != flipped || status[SWAP_ARMED] || status[FILL_BUSY] || !flipped && status[SHADOW_VALID]) begin
        fail($sformatf("STATUS after cancel and frame start: %s", status_text(status)));
      end
      settle_flip(flipped, chosen);
      next_frame = cycle + 3;
      wait_cycles(2 * SLOTS);
      expect_status(32'h0000_00F7, page_state() | (32'(flipped) << SWAP_DONE), "frame start after the race");
      frame_period = FRAME_CYCLES;
    endtask

    static task run_frames();
      int base;
      int variant;
      int offset;
      watchdog_cycles = 200000;
      power_on();
      load_case("full_random", base);
      variant = make_variant(base);
      fill_and_swap(base);

      // early, late and missing frame starts
      next_frame = cycle + 100;
      wait_cycles(150);
      frame_period = 0;
      next_frame = -1;
      wait_cycles(5 * SLOTS + 17);
      next_frame = cycle + 7;
      wait_cycles(30);
      frame_period = 1;
      next_frame = cycle + 3;
      wait_cycles(8);
      frame_period = 0;
      next_frame = cycle + 21;
      wait_cycles(100);
      frame_period = 1000;
      next_frame = cycle + 200;

      // frame starts during a fill
      fill_and_swap(variant);
      frame_period = FRAME_CYCLES;
      wait_cycles(2 * SLOTS);

      // frame start at the arming edge, old page valid
      offset = -6;
      sweep_arming(base, 4, 0, offset);

      // cancel against the flipping frame start
      for (int attempt = 0; attempt < 4; attempt++) begin
        cancel_race(base, variant, 3 + 3 * attempt);
      end
      expect_alarm(32'h0, "after the frame run");
    endtask

    // with the bridge idle, an access is taken on the rising pclk edge after the call returns
    static task wait_pclk_edge(input int target);
      if (target < pclk_edges + 3) begin
        $display("BENCH FAIL bench: pclk edge %0d is too close, now at %0d", target, pclk_edges);
        $finish;
      end
      while (pclk_edges < target - 1) begin
        @(posedge pclk);
        #1;
      end
    endtask

    // Commits and cancels are placed from the bench's clocks and the partition clocks' restart. Both are CONTROL
    // writes, so each acts the same number of clk edges after the first clk edge that follows the pclk edge
    // taking it.
    static task run_edges();
      int base;
      int variant;
      int chosen;
      longint cancel_ps;
      longint stretch_ps;
      int first_edge;
      int restart;
      int arming_edge;
      int last_run;
      logic [31:0] expected;
      watchdog_cycles = 120000;
      power_on();
      load_case("full_random", base);
      variant = make_variant(base);
      load_map(base);
      frame_period = 0;
      next_frame = -1;

      // gate delay, from a core reset on stopped partitions
      wait_cycles(30);
      core_reset(20);
      restart = first_clock(reset_fall - 2, reset_fall + 10);
      if (restart == NONE || restart <= reset_fall) begin
        $display("BENCH FAIL bench: partition clocks not stopped before the core reset of cycle %0d", reset_fall);
        $finish;
      end
      gate_delay = restart - (reset_fall + 2);
      note($sformatf("partition clocks restart %0d edges after the synchronised reset", gate_delay));

      // cancel on the edge where the fill completes. Two rising pclk edges are never 9,218 clk cycles apart at
      // these periods, so one low phase of pclk is stretched while the bridge is idle to put the cancel's edge in
      // the clk cycle before the arming edge.
      wait_pclk_edge(pclk_edges + 12);
      commit_map();
      first_edge = commit_cycle + 1;
      restart = first_clock(first_edge, commit_high);
      if (restart == NONE) begin
        fail("partition clocks did not start on a commit");
        restart = first_edge + gate_delay + 3;
      end
      bridge_delay = restart - gate_delay - first_edge;
      arming_edge = first_edge + bridge_delay + FILL_CYCLES + 2;
      note($sformatf("commit on clk edge %0d, %0d edges after the first clk edge of its access", first_edge + bridge_delay,
                     bridge_delay));
      if (bridge_delay < 3) begin
        $display("BENCH FAIL bench: a frame start cannot be placed %0d edges after an access is taken", bridge_delay);
        $finish;
      end
      cancel_ps = longint'((2 * (first_edge + FILL_CYCLES + 2) - 1) * clk_period * 500.0) - 4001;
      wait_until(arming_edge - 20);
      forever begin
        @(posedge pclk);
        stretch_ps = cancel_ps - longint'($realtime * 1000.0) - longint'(pclk_period * 1000.0);
        if (stretch_ps < 2000) begin
          $display("BENCH FAIL bench: pclk cannot be stretched by %0d ps", stretch_ps);
          $finish;
        end
        if (stretch_ps < longint'(pclk_period * 1000.0) + 2000) begin
          break;
        end
      end
      pclk_stretch = real'(stretch_ps) / 1000.0;
      reg_write(CONTROL_ADDRESS, CANCEL);
      if (apb_take_cycle != first_edge + FILL_CYCLES + 1) begin
        fail($sformatf("bench: cancel taken in cycle %0d, not %0d", apb_take_cycle, first_edge + FILL_CYCLES + 1));
      end
      wait_cycles(20);
      last_run = NONE;
      for (int at = arming_edge - 8; at <= arming_edge + 8; at++) begin
        if (clock_seen[at % LOG_WORDS] != 0) begin
          last_run = at;
        end
      end
      note($sformatf("cancel sampled on the arming edge %0d; partition clocks last ran in cycle %0d", arming_edge, last_run));
      expect_status(32'hFFFF_FFFF, page_state(), "after a cancel on the edge where the fill completes");
      next_frame = cycle + 3;
      wait_cycles(20);
      expect_status(32'hFFFF_FFFF, page_state(), "frame start after the cancel on the completing edge");

      // frame starts on the arming edge and on the next one, old page in traffic
      fill_and_swap(base);
      wait_cycles(2 * SLOTS);
      load_map(variant);
      frame_period = 0;
      next_frame = -1;
      wait_pclk_edge(pclk_edges + 12);
      commit_map();
      arming_edge = commit_cycle + 1 + bridge_delay + FILL_CYCLES + 2;
      armed_case = variant;
      armed_equipped = case_equipped(variant);
      armed_known = 1;
      armed_from = arming_edge;
      next_frame = arming_edge - 1;
      wait_until(arming_edge - 1);
      #1;
      next_frame = arming_edge;
      wait_until(arming_edge + LATENCY + 4);
      expected = page_state();
      expected[SHADOW_VALID] = 1;
      expected[SWAP_DONE] = 1;
      expect_status(32'h0000_00FF, expected, "after frame starts on the arming edge and the next");
      frame_period = FRAME_CYCLES;
      next_frame = cycle + 100;
      wait_cycles(2 * SLOTS);

      // cancel against the flipping frame start, on the cancel's edge and on the edge before it
      for (int attempt = 0; attempt < 2; attempt++) begin
        chosen = active_case == base ? variant : base;
        load_map(chosen);
        commit_map();
        frame_period = 0;
        next_frame = -1;
        await_fill();
        if (attempt == 0) begin
          armed_known = 0;
        end
        wait_pclk_edge(pclk_edges + 12);
        frame_after_take = bridge_delay - attempt;
        reg_write(CONTROL_ADDRESS, CANCEL);
        wait_cycles(LATENCY + 4);
        expected = page_state();
        expected[SHADOW_VALID] = attempt[0];
        expected[SWAP_DONE] = attempt[0];
        expect_status(32'h0000_00FF, expected, attempt == 0 ? "after a cancel on the edge of the flipping frame start"
                                                            : "after a frame start on the edge before a cancel");
        frame_period = FRAME_CYCLES;
        next_frame = cycle + 100;
        wait_cycles(2 * SLOTS);
      end
      expect_alarm(32'h0, "after the edge run");
    endtask

    static task run_counters();
      int identity;
      int empty;
      int clear_start;
      int clear_end;
      int lowest;
      int highest;
      logic [31:0] data;
      watchdog_cycles = 200000;
      power_on();
      load_case("identity", identity);
      load_case("none", empty);
      fill_and_swap(identity);

      // a different count in every port counter, with errors on every lane
      inject_spread(1, 1, PORTS);
      wait_until(inject_until + 40);
      expect_counters();
      expect_alarm(32'h0000_00F0, "after errors on every lane");

      // reads with the partitions idle
      fill_and_swap(empty);
      wait_cycles(100);
      inject(20, 4'b1111, 50);
      wait_cycles(100);
      expect_counters();
      expect_status(32'h0000_0007, page_state(), "idle page");

      // clears with the partitions idle
      for (int k = 0; k < 4; k++) begin
        for (int port = k; port < PORTS; port += 4) begin
          reg_write(counter_address(k, port), 32'h0);
          expected_count[k][port] = 0;
          expect_counter(k, port);
          expect_counter(k, port + 1);
        end
      end

      // saturation of every port counter
      fill_and_swap(identity);
      inject_spread(SATURATION_WORDS, 0, 0);
      wait_until(inject_until + 40);
      expect_counters();
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (expected_count[k][port] != 32'hFFFF) begin
            fail($sformatf("bench: counter of partition %0d port %0d not saturated", k, port));
          end
        end
      end

      // clear one counter at a time, the next one keeps its count
      for (int k = 0; k < 4; k++) begin
        for (int port = 0; port < PORTS; port++) begin
          reg_write(counter_address(k, port), 32'h1234_5678 ^ 32'(port));
          expected_count[k][port] = 0;
          expect_counter(k, port);
          expect_counter(port < PORTS - 1 || k == 3 ? k : k + 1, port < PORTS - 1 ? port + 1 : (k == 3 ? PORTS : 0));
        end
      end

      // clear against a stream of increments, and the alarm likewise
      clear_alarms(32'h0000_00F0);
      inject(9, 4'b0010, 600);
      wait_cycles(200);
      reg_write(counter_address(1, 9), 32'h0);
      clear_start = apb_start;
      clear_end = apb_end;
      reg_write(ALARM_ADDRESS, 32'h0000_0020);
      wait_until(inject_until + 40);
      expect_alarm(32'h0000_0020, "ALARM cleared against errors");
      reg_read(counter_address(1, 9), data);
      highest = inject_until - (clear_start + 1 - LATENCY - 6) + 1;
      lowest = inject_until - (clear_end + 6 - LATENCY) - 1;
      if (int'(data) < lowest || int'(data) > highest) begin
        fail($sformatf("counter cleared against increments reads %0d, expected %0d to %0d", data, lowest, highest));
      end
      expected_count[1][9] = int'(data);

      inject(20, 4'b1000, 9);
      inject(0, 4'b0001, 4);
      inject(5, 4'b0100, 100);
      wait_cycles(40);
      expect_counters();
    endtask

    static function void add_fault(input int sram, input int bit_index, input int slot_number, input int from, input int length);
      fault_sram[fault_total] = sram;
      fault_bit[fault_total] = bit_index;
      fault_address[fault_total] = 64 + slot_number;
      fault_from[fault_total] = from;
      fault_until[fault_total] = from + length;
      fault_total++;
    endfunction

    // one element bit of every parity piece, a piece parity bit, the address checks and two tag bits,
    // then a fault in slot 0 for saturation and one that a core reset cuts
    static function void plan_faults();
      int sram_of [SINGLE_FAULTS];
      int bit_of [SINGLE_FAULTS];
      sram_of = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 3, 4, 4, 2, 0, 1, 2, 3, 4, 4};
      bit_of = '{5, 22, 2, 14, 25, 6, 19, 3, 15, 24, 4, 17, 28, 29, 30, 31, 29, 25, 31};
      fault_total = 0;
      for (int index = 0; index < SINGLE_FAULTS; index++) begin
        add_fault(sram_of[index], bit_of[index], (7 * index + 1) % SLOTS, FAULT_START + index * FAULT_SPACING, FAULT_LENGTH);
      end
      add_fault(3, 10, 0, FAULT_START + (SINGLE_FAULTS + 6) * FAULT_SPACING, SATURATION_WORDS);
      add_fault(1, 8, 20, fault_until[SATURATION_FAULT] + 3000, 10000);
    endfunction

    static function string fault_text();
      string text;
      text = "";
      for (int index = 0; index < fault_total; index++) begin
        text = {text, index == 0 ? "" : ",", $sformatf("u_settings%0d:%0d:%0d:%0d:%0d", fault_sram[index], fault_bit[index],
                                                        fault_address[index], fault_from[index], fault_until[index])};
      end
      return text;
    endfunction

    static task await_fault(input int index, input int lead);
      if (cycle > fault_from[index] - lead) begin
        fail($sformatf("bench: fault %0d began before the test reached it", index));
      end
      wait_until(fault_from[index] - lead);
    endtask

    static task run_faults();
      int base;
      int counted;
      string given;
      logic [31:0] expected;
      watchdog_cycles = 160000;
      plan_faults();
      given = "";
      void'($value$plusargs("sram_fault=%s", given));
      if (given != fault_text()) begin
        $display("BENCH FAIL the faults run needs +sram_fault=%s", fault_text());
        $finish;
      end
      power_on();
      load_case("full_random", base);
      fill_and_swap(base);
      if (expected_page != 1) begin
        fail("bench: the faults lie in page 1, which is not active");
      end

      // one fault at a time
      for (int index = 0; index < SINGLE_FAULTS; index++) begin
        await_fault(index, 20);
        counted = expected_count[0][PORTS];
        wait_until(fault_until[index] + LATENCY + 10);
        if (settings_bit(fault_sram[index], fault_bit[index])) begin
          expected = 32'h0000_000F;
          if (expected_count[0][PORTS] != counted + FAULT_LENGTH / SLOTS) begin
            fail($sformatf("bench: fault %0d hit %0d words, not %0d", index, expected_count[0][PORTS] - counted, FAULT_LENGTH / SLOTS));
          end
        end else begin
          expected = 32'h0000_0200;
        end
        expect_alarm(expected, $sformatf("after fault %0d in SRAM %0d bit %0d", index, fault_sram[index], fault_bit[index]));
        for (int k = 0; k < 4; k++) begin
          expect_counter(k, PORTS);
        end
        clear_alarms(expected);
        expect_alarm(32'h0, $sformatf("after clearing the alarm of fault %0d", index));
      end
      expect_counters();

      // settings counters to saturation, with slot 0 in every word
      await_fault(SATURATION_FAULT, 100);
      frame_period = 1;
      next_frame = cycle + 3;
      wait_until(fault_until[SATURATION_FAULT] + LATENCY + 10);
      frame_period = FRAME_CYCLES;
      next_frame = cycle + 3;
      expect_alarm(32'h0000_000F, "after the saturating fault");
      clear_alarms(32'h0000_000F);
      for (int k = 0; k < 4; k++) begin
        if (expected_count[k][PORTS] != 32'hFFFF) begin
          fail($sformatf("bench: settings counter at %0d, not saturated", expected_count[k][PORTS]));
        end
        expect_counter(k, PORTS);
      end

      // clear one settings counter at a time
      for (int k = 0; k < 4; k++) begin
        reg_write(counter_address(k, PORTS), 32'hFFFF_FFFF);
        expected_count[k][PORTS] = 0;
        expect_counter(k, PORTS);
        expect_counter(k < 3 ? k + 1 : k, k < 3 ? PORTS : PORTS - 1);
      end

      // core reset while settings and parity errors are counted
      await_fault(RESET_FAULT, 50);
      inject(9, 4'b1111, 6000);
      wait_until(fault_from[RESET_FAULT] + 2000);
      expect_counter(0, PORTS);
      expect_counter(3, PORTS);
      if (expected_count[3][PORTS] == 0 || parity_events != 4'hF) begin
        fail("bench: no errors counted before the core reset");
      end
      wait_until(fault_from[RESET_FAULT] + 4000);
      core_reset(20);
      expect_alarm(32'h0, "after core reset during error counting");
      expect_counters();
      if (cycle > fault_until[RESET_FAULT]) begin
        fail("bench: the fault window closed before the counters were read");
      end
    endtask

    // the clk edge on which the clk side performs a write taken on a pclk edge in clk cycle take
    static function int performed_edge(input int take);
      return take + 1 + COMMAND_EDGES;
    endfunction

    // One low phase of pclk is stretched while the bridge is idle, so that the next access is taken on a
    // pclk edge in clk cycle take.
    static task place_take(input int take);
      longint target_ps;
      longint stretch_ps;
      if (cycle > take - 20) begin
        $display("BENCH FAIL bench: pclk edge in cycle %0d cannot be placed from cycle %0d", take, cycle);
        $finish;
      end
      target_ps = longint'((2 * (take + 1) - 1) * clk_period * 500.0) - 4001;
      wait_until(take - 20);
      forever begin
        @(posedge pclk);
        stretch_ps = target_ps - longint'($realtime * 1000.0) - longint'(pclk_period * 1000.0);
        if (stretch_ps < 2000) begin
          $display("BENCH FAIL bench: pclk cannot be stretched by %0d ps", stretch_ps);
          $finish;
        end
        if (stretch_ps < longint'(pclk_period * 1000.0) + 2000) begin
          break;
        end
      end
      pclk_stretch = real'(stretch_ps) / 1000.0;
    endtask

    static function void expect_take(input int take);
      if (apb_take_cycle != take) begin
        fail($sformatf("bench: access taken in cycle %0d, not %0d", apb_take_cycle, take));
      end
    endfunction

    // same map with a parity error in one entry
    static function int make_parity_error(input int base, input int slot_number, input int egress_port);
      int index;
      int word;
      index = case_count;
      case_count++;
      case_name[index] = {case_name[base], "_parity"};
      status_of[index] = {3'b0, 5'(egress_port), 2'b0, 6'(slot_number), 6'b0, 2'd1, 8'h40};
      for (int word_index = 0; word_index < MAP_WORDS; word_index++) begin
        map_of[index][word_index] = map_of[base][word_index];
      end
      word = 8 * slot_number + egress_port / 4;
      map_of[index][word][8 * (egress_port % 4) + 7] = ~map_of[index][word][8 * (egress_port % 4) + 7];
      return index;
    endfunction

    static task arm_swap(input int index);
      load_map(index);
      commit_map();
      frame_period = 0;
      next_frame = -1;
      await_fill();
    endtask

    static task resume_frames();
      frame_period = FRAME_CYCLES;
      next_frame = cycle + 100;
      wait_cycles(2 * SLOTS);
    endtask

    // a frame start on the arming edge does not flip and one on the next edge does, which fixes the edge of
    // the commit
    static task expect_arming(input int commit_edge, input int index, input string what);
      int arming_edge;
      logic [31:0] expected;
      arming_edge = commit_edge + FILL_CYCLES + 2;
      armed_case = case_equipped(index) ? index : NONE;
      armed_equipped = case_equipped(index);
      armed_known = 1;
      armed_from = arming_edge;
      next_frame = arming_edge - 1;
      wait_until(arming_edge - 1);
      #1;
      next_frame = arming_edge;
      wait_until(arming_edge + LATENCY + 4);
      expected = page_state();
      expected[SHADOW_VALID] = 1;
      expected[SWAP_DONE] = 1;
      expect_status(32'h0000_00FF, expected, $sformatf("frame starts on edges %0d and %0d, %s", arming_edge, arming_edge + 1, what));
    endtask

    // An access placed with frame_after_take has its frame start on edge F = c4 - after, c4 being the edge on
    // which the write is performed.
    static function void expect_frame_edge(input int after);
      if (frame_word + 1 != performed_edge(apb_take_cycle) - after) begin
        fail($sformatf("bench: frame start sampled on edge %0d, not %0d", frame_word + 1, performed_edge(apb_take_cycle) - after));
      end
    endfunction

    static task run_refusals();
      int base;
      int variant;
      int broken;
      int chosen;
      int commit_edge;
      int stop_delay;
      int stop_edge;
      int word;
      logic [31:0] expected;
      logic [31:0] unused;
      bit error;
      watchdog_cycles = 160000;
      power_on();
      load_case("full_random", base);
      variant = make_variant(base);
      broken = make_parity_error(base, 2, 9);
      fill_and_swap(base);
      wait_cycles(2 * SLOTS);

      // commit performed on the edge F of the flipping frame start, on F + 1 and on F + 2
      for (int after = 0; after <= 2; after++) begin
        chosen = active_case == base ? variant : base;
        arm_swap(chosen);
        wait_pclk_edge(pclk_edges + 12);
        frame_after_take = COMMAND_EDGES - after;
        apb_transfer(1, CONTROL_ADDRESS, COMMIT, 4'hF, unused, error);
        expect_frame_edge(after);
        commit_edge = performed_edge(apb_take_cycle);
        if (after == 0) begin
          if (!error) begin
            fail("commit performed on edge F was accepted (F samples the flipping frame start)");
          end
          wait_cycles(LATENCY + 4);
          expected = page_state();
          expected[SWAP_DONE] = 1;
          expect_status(32'h0000_00F7, expected, "after a commit on the edge of the flipping frame start");
        end else if (error) begin
          fail($sformatf("commit performed on edge F + %0d was refused (F samples the flipping frame start)", after));
          wait_cycles(LATENCY + 4);
        end else begin
          commit_low = apb_start + 1;
          commit_high = apb_end;
          commit_cycle = apb_take_cycle;
          clocks_from = commit_high + 1;
          fill_case = map_case;
          expected = page_state();
          expected[FILL_BUSY] = 1;
          expect_status(32'hFFFF_FFFF, expected, $sformatf("after a commit on F + %0d", after));
          expect_arming(commit_edge, chosen, $sformatf("after a commit on F + %0d", after));
        end
        resume_frames();
      end

      // map write performed on F and on F + 1
      word = 200;
      for (int after = 0; after <= 1; after++) begin
        chosen = active_case == base ? variant : base;
        arm_swap(chosen);
        wait_pclk_edge(pclk_edges + 12);
        frame_after_take = COMMAND_EDGES - after;
        apb_transfer(1, map_address(word), ~map_shadow[word], 4'hF, unused, error);
        expect_frame_edge(after);
        if (after == 0 && !error) begin
          fail("map write performed on edge F was accepted (F samples the flipping frame start)");
        end else if (after == 1 && error) begin
          fail("map write performed on edge F + 1 was refused (F samples the flipping frame start)");
        end
        if (!error) begin
          map_shadow[word] = ~map_shadow[word];
        end
        wait_cycles(LATENCY + 4);
        expect_map(word, word);
        expected = page_state();
        expected[SWAP_DONE] = 1;
        expect_status(32'h0000_00F7, expected, $sformatf("after a map write on F + %0d", after));
        resume_frames();
      end

      // commits around the edge E on which a fill stops on a map parity error in slot 2
      load_map(broken);
      alarm_map_rise = NONE;
      wait_pclk_edge(pclk_edges + 12);
      commit_map();
      commit_edge = performed_edge(commit_cycle);
      await_fill();
      wait_cycles(4);
      expect_alarm(32'h0000_0100, "after a fill with a parity error in slot 2");
      if (alarm_map_rise == NONE || alarm_map_rise <= commit_edge) begin
        fail("bench: alarm_map did not rise after the commit, so the edge of the error stop is not known");
        return;
      end
      stop_delay = alarm_map_rise - commit_edge;
      note($sformatf("fill of %s stopped on the edge %0d after its commit", case_name[broken], stop_delay));
      clear_alarms(32'h0000_0100);

      alarm_map_rise = NONE;
      wait_pclk_edge(pclk_edges + 12);
      commit_map();
      stop_edge = performed_edge(commit_cycle) + stop_delay;
      place_take(stop_edge + 1 - 1 - COMMAND_EDGES);
      apb_transfer(1, CONTROL_ADDRESS, COMMIT, 4'hF, unused, error);
      expect_take(stop_edge - COMMAND_EDGES);
      if (alarm_map_rise != stop_edge) begin
        fail($sformatf("bench: the second fill of %s stopped on edge %0d, not %0d", case_name[broken], alarm_map_rise, stop_edge));
      end
      if (error) begin
        fail("commit performed on edge E + 1 was refused (E is the edge on which the fill stopped on an error)");
      end else begin
        expect_status(32'h0000_0070, 32'h0000_0010, "after a commit on the edge after an error stop");
        clear_alarms(32'h0000_0100);
        map_event = 1;
        alarm_map_rise = NONE;
        stop_edge = stop_edge + 1 + stop_delay;
        place_take(stop_edge - 1 - COMMAND_EDGES);
        apb_transfer(1, CONTROL_ADDRESS, COMMIT, 4'hF, unused, error);
        expect_take(stop_edge - 1 - COMMAND_EDGES);
        if (!error) begin
          fail("commit performed on edge E was accepted (E is the edge on which the fill stopped on an error)");
        end
        if (alarm_map_rise != stop_edge) begin
          fail($sformatf("the fill of a commit performed on E + 1 stopped on edge %0d, not %0d", alarm_map_rise, stop_edge));
        end
      end
      wait_cycles(4);
      expected = page_state() | (status_of[broken] & ERROR_FIELDS);
      expect_status(32'hFFFF_FFFF, expected, "after the commits around the error stop");
      expect_alarm(32'h0000_0100, "after the commits around the error stop");
      clear_alarms(32'h0000_0100);
      expect_alarm(32'h0, "after the refusal run");
    endtask

    // A map write whose setup phase is on the first rising pclk edge after pclk was held low across a core reset.
    // restart is the clk cycle, counted from the fall of rst_n, whose falling edge comes just before that pclk edge,
    // and phase places the pclk edge in eighths of a clk period after the next rising clk edge.
    static task stopped_reset(input int word, input int restart, input int phase);
      int fall;
      int rise;
      int setup_cycle;
      int stopped_edges;
      longint restart_ps;
      longint stretch_ps;
      real now;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      bit error;
      bit answered;
      bit in_reset;
      string what;
      string outcome;
      in_reset = restart < STOP_RESET;
      old_value = map_shadow[word];
      new_value = ~old_value;
      if (in_reset) begin
        what = $sformatf("map write at the pclk restart in a core reset, phase %0d", phase);
      end else begin
        what = $sformatf("map write at the pclk restart %0d clk cycles after rst_n rose, phase %0d", restart - STOP_RESET,
                         phase);
      end

      // stop planned on a rising pclk edge with the bridge idle
      repeat (6) @(posedge pclk);
      fall = cycle + 4;
      rise = fall + STOP_RESET;
      setup_cycle = fall + restart;
      restart_ps = longint'((2 * setup_cycle + 1) * clk_period * 500.0 + (phase + 0.5) * clk_period * 1000.0 / STOP_PHASES);
      // $realtime is copied to a real first, since this simulator truncates it to whole nanoseconds inside the cast
      now = $realtime;
      stretch_ps = restart_ps - longint'(now * 1000.0) - longint'(pclk_period * 1000.0);
      pclk_stretch = real'(stretch_ps) / 1000.0;
      @(negedge pclk);
      stopped_edges = pclk_edges;

      // core reset and access
      fork
        begin
          wait_until(fall);
          alarm_watch = 0;
          rst_n = 0;
          reset_model();
          wait_until(rise);
          rst_n = 1;
        end
        begin
          wait_until(setup_cycle);
          if (pclk_edges != stopped_edges) begin
            $display("BENCH FAIL bench: pclk ran during its stop");
            $finish;
          end
          apb_access_now(1, map_address(word), new_value, 4'hF, ANSWER_CYCLES, data, error, answered);
        end
      join
      expect_take(setup_cycle + 1);
      if (!answered) begin
        fail($sformatf("%s not answered within %0d pclk cycles", what, ANSWER_CYCLES));
      end else if (in_reset && !error) begin
        fail($sformatf("%s answered without PSLVERR", what));
      end

      // word read past the window, then a normal write and read back
      wait_until(rise + 3);
      repeat (3) @(posedge pclk);
      reg_read(map_address(word), data);
      outcome = "OKAY";
      if (!answered) begin
        outcome = "no answer";
      end else if (error) begin
        outcome = "PSLVERR";
      end
      if (data === new_value) begin
        outcome = {outcome, ", written"};
      end else if (data === old_value) begin
        outcome = {outcome, ", unchanged"};
      end else begin
        outcome = {outcome, ", damaged"};
      end
      note($sformatf("%s: %s (map word %0d)", what, outcome, word));
      if (answered && error && data === new_value) begin
        fail($sformatf("%s: answered with PSLVERR but performed, map word %0d went from %h to %h", what, word,
                       old_value, data));
      end else if (answered && error && data !== old_value) begin
        fail($sformatf("%s: answered with PSLVERR, map word %0d went from %h to %h", what, word, old_value, data));
      end else if (answered && !error && data !== new_value) begin
        fail($sformatf("%s: answered OKAY, map word %0d is %h, not %h", what, word, data, new_value));
      end
      map_shadow[word] = data;
      write_map_word(word, {new_value[15:0], new_value[31:16]});
      expect_map(word, word);
      alarm_watch = 1;
    endtask

    static task run_pclk_stop();
      int index;
      int word;
      watchdog_cycles = 40000;
      power_on();
      load_case("identity", index);
      load_map(index);

      word = STOP_WORD;
      for (int phase = 0; phase < STOP_PHASES; phase++) begin
        stopped_reset(word, STOP_IN_RESET, phase);
        stopped_reset(word + 1, STOP_RESET + STOP_SHORT_WAIT, phase);
        stopped_reset(word + 2, STOP_RESET + STOP_LONG_WAIT, phase);
        word += 3;
      end
      expect_map(0, MAP_WORDS - 1);
      expect_status(32'hFFFF_FFFF, 32'h0, "after the pclk stop run");
      expect_alarm(32'h0, "after the pclk stop run");
    endtask

    static function string port_names(input logic [PORT_REGISTERS-1:0] mask);
      string text;
      text = "";
      for (int index = 0; index < PORT_REGISTERS; index++) begin
        if (mask[index] && text == "") begin
          text = port_register(index);
        end else if (mask[index]) begin
          text = {text, " ", port_register(index)};
        end
      end
      if (text == "") begin
        text = "none";
      end
      return text;
    endfunction

    // subset number of the registers in mask, one bit of number for each
    static function logic [PORT_REGISTERS-1:0] port_subset(input int number, input logic [PORT_REGISTERS-1:0] mask);
      logic [PORT_REGISTERS-1:0] chosen;
      int position;
      chosen = '0;
      position = 0;
      for (int index = 0; index < PORT_REGISTERS; index++) begin
        if (mask[index]) begin
          chosen[index] = number[position];
          position++;
        end
      end
      return chosen;
    endfunction

    // both ports out of every reset, with the holding registers loaded by one access
    static task port_lockstep();
      @(negedge pclk);
      presetn = 0;
      repeat (3) @(negedge pclk);
      presetn = 1;
      core_reset(20);
      repeat (4) @(negedge pclk);
      expect_register(ID_ADDRESS, ID_VALUE, "ID before a reset split");
    endtask

    // The split falls on the third rising pclk edge E after the countdown is set. A waiting read has its setup
    // phase one edge before E, a taken write has it on E.
    static task split_run(input bit waiting, input logic [PORT_REGISTERS-1:0] mask, output logic [PORT_REGISTERS-1:0] differ);
      logic [31:0] data;
      bit error;
      bit answered;
      string forced;
      string what;
      string access;
      port_lockstep();
      forced = port_names(mask);
      access = "taken write";
      if (waiting) begin
        access = "waiting read";
      end
      alarm_watch = 0;
      reset_model();
      split_done = 0;
      split_mask = mask;
      @(posedge pclk);
      #1;
      split_countdown = 2;
      @(posedge pclk);
      #1;
      if (waiting) begin
        what = "ID read waiting when the clear of rst_n lands";
        apb_access(0, ID_ADDRESS, '0, '0, CUT_CYCLES + 1, data, error, answered);
      end else begin
        @(posedge pclk);
        #1;
        what = "map write taken on the edge where the clear of rst_n lands";
        apb_access(1, map_address(SPLIT_WORD), ~map_shadow[SPLIT_WORD], 4'hF, CUT_CYCLES, data, error, answered);
      end
      differ = split_differ;
      if (!split_done) begin
        fail("bench: the core reset was not split around a pclk edge");
      end
      if (split_before != '0) begin
        fail($sformatf("bench: DUT and shadow port differ before the split: %s", port_names(split_before)));
      end
      if (!answered) begin
        fail($sformatf("%s not answered within %0d pclk cycles (forced: %s)", what, CUT_CYCLES, forced));
      end else if (!error) begin
        fail($sformatf("%s answered without PSLVERR (forced: %s)", what, forced));
      end

      wait_until(reset_fall + SPLIT_RESET);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(4);
      repeat (4) @(posedge pclk);
      apb_access(0, ID_ADDRESS, '0, '0, ANSWER_CYCLES, data, error, answered);
      if (!answered) begin
        fail($sformatf("ID read after the core reset not answered within %0d pclk cycles (%s, forced: %s)", ANSWER_CYCLES,
                       access, forced));
        return;
      end
      if (error || data !== ID_VALUE) begin
        fail($sformatf("ID read after the core reset returned %h with PSLVERR %0d (%s, forced: %s)", data, error, access,
                       forced));
      end
      if (!waiting) begin
        reg_read(map_address(SPLIT_WORD), data);
        if (data === ~map_shadow[SPLIT_WORD]) begin
          map_shadow[SPLIT_WORD] = data;
        end else if (data !== map_shadow[SPLIT_WORD]) begin
          fail($sformatf("map word %0d is %h after a write cut by the core reset, neither old nor new (forced: %s)", SPLIT_WORD,
                         data, forced));
        end
      end
      alarm_watch = 1;
    endtask

    // Every register of the port that samples the clear on the edge where it lands may take the old or the new
    // value. Zero-delay simulation gives the new one everywhere, so each subset of the registers that differ
    // from the shadow's is run once with the shadow's values forced in.
    static task run_reset_split();
      logic [PORT_REGISTERS-1:0] found;
      logic [PORT_REGISTERS-1:0] differ;
      int count;
      string access;
      watchdog_cycles = 400000;
      power_on();
      if (!SPLIT_FORCES) begin
        fail("bench: reset_split forces registers inside the APB port and needs the bench built with BENCH_INSIDE defined");
        return;
      end
      write_map_word(SPLIT_WORD, 32'h2A6B_E3A0);

      for (int scenario = 0; scenario < 2; scenario++) begin
        access = "taken write";
        if (scenario == 0) begin
          access = "waiting read";
        end
        split_run(scenario == 0, '0, found);
        count = $countones(found);
        note($sformatf("%s: port registers that take the clear on its edge: %s", access, port_names(found)));
        if (count == 0) begin
          fail("no port register takes the clear of rst_n on the pclk edge where it lands");
          continue;
        end
        if (count > SPLIT_REGISTERS) begin
          fail($sformatf("%0d port registers take the clear on one edge, more than the %0d whose subsets are run", count,
                         SPLIT_REGISTERS));
          continue;
        end
        for (int number = 1; number < (1 << count); number++) begin
          split_run(scenario == 0, port_subset(number, found), differ);
          if (differ !== found) begin
            fail($sformatf("bench: registers taking the clear changed from %s to %s", port_names(found), port_names(differ)));
          end
        end
      end
      port_lockstep();
    endtask

    static function string answer_kind(input int kind);
      case (kind)
        ID_READ: return "ID read";
        MAP_READ: return "map read";
        COUNTER_READ: return "counter read";
        default: return "refused map write";
      endcase
    endfunction

    // The next rising pclk edge lands phase + 0.5 eighths of a clk period after a rising clk edge, with the bridge
    // idle. Returns at the falling pclk edge before it.
    static task place_setup(input int phase);
      int setup_cycle;
      longint setup_ps;
      longint stretch_ps;
      real now;
      // the pclk side is ready 4 pclk cycles after an answer
      repeat (4) @(posedge pclk);
      setup_cycle = cycle + 5;
      setup_ps = longint'((2 * setup_cycle + 1) * clk_period * 500.0 + (phase + 0.5) * clk_period * 1000.0 / STOP_PHASES);
      now = $realtime;
      stretch_ps = setup_ps - longint'(now * 1000.0) - longint'(pclk_period * 1000.0);
      if (stretch_ps < 0) begin
        $display("BENCH FAIL bench: setup edge at %0d ps is too close, now at %0.3f ns", setup_ps, now);
        $finish;
      end
      pclk_stretch = real'(stretch_ps) / 1000.0;
      @(negedge pclk);
    endtask

    // access of one kind and the answer it must give, a refused write's being the map word it leaves unchanged
    static task answer_prepare(input int kind, output logic [11:0] address, output logic [31:0] expected,
                               output logic [31:0] write_data);
      int count;
      write_data = '0;
      case (kind)
        ID_READ: begin
          address = ID_ADDRESS;
          expected = ID_VALUE;
        end
        MAP_READ: begin
          address = map_address(ANSWER_WORD);
          expected = map_shadow[ANSWER_WORD];
        end
        COUNTER_READ: begin
          fill_and_swap(map_case);
          inject(ANSWER_PORT, 4'b0001, ANSWER_ERRORS);
          wait_cycles(ANSWER_ERRORS + 2 * LATENCY);
          count = 0;
          address = counter_address(0, 0);
          for (int port = 0; port < PORTS; port++) begin
            if (expected_count[0][port] > count) begin
              count = expected_count[0][port];
              address = counter_address(0, port);
            end
          end
          if (count == 0) begin
            fail("bench: no counter of partition 0 counted the injected parity errors");
          end
          expected = 32'(count);
        end
        default: begin
          commit_map();
          address = map_address(REFUSED_WORD);
          expected = map_shadow[REFUSED_WORD];
          write_data = ~expected;
        end
      endcase
    endtask

    // pclk edge, counted from the setup edge, on which the access ends without a core reset
    static task answer_reference(input int kind, input int phase, output int end_edge);
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] write_data;
      logic [31:0] data;
      bit error;
      bit answered;
      answer_prepare(kind, address, expected, write_data);
      place_setup(phase);
      apb_access_now(kind == REFUSED_WRITE, address, write_data, 4'hF, ANSWER_CYCLES, data, error, answered);
      end_edge = apb_answer_edges - apb_take_edges;
      if (!answered) begin
        fail($sformatf("%s without a core reset not answered within %0d pclk cycles", answer_kind(kind), ANSWER_CYCLES));
        end_edge = 3;
      end else if (kind == REFUSED_WRITE && !error) begin
        fail("refused map write without a core reset ended without PSLVERR");
      end else if (kind != REFUSED_WRITE && (error || data !== expected)) begin
        fail($sformatf("%s without a core reset: PSLVERR %0d, data %h, expected %h", answer_kind(kind), error, data,
                       expected));
      end
      note($sformatf("%s, phase %0d: answered on pclk edge %0d after the setup edge", answer_kind(kind), phase, end_edge));
      core_reset(ANSWER_RESET);
      if (kind == REFUSED_WRITE) begin
        expect_map(REFUSED_WORD, REFUSED_WORD);
      end
    endtask

    // One access with rst_n falling offset ns after the pclk edge that samples its setup phase. It must end with
    // PSLVERR, or with its own answer and apb_pready rising on or before the first pclk edge after the fall. The
    // core reset is then completed, so that every trial starts from the same state.
    static task answer_trial(input int kind, input int phase, input real offset, output int outcome);
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] write_data;
      logic [31:0] data;
      bit error;
      bit answered;
      int after;
      string what;
      what = $sformatf("%s with rst_n falling %0.3f ns after the setup edge, phase %0d", answer_kind(kind), offset, phase);
      answer_prepare(kind, address, expected, write_data);
      place_setup(phase);
      fall_done = 0;
      fall_offset = offset;
      fall_countdown = 1;
      apb_access_now(kind == REFUSED_WRITE, address, write_data, 4'hF, ANSWER_CYCLES, data, error, answered);
      while (!fall_done) begin
        @(negedge clk);
      end
      @(negedge clk);
      after = apb_answer_edges - fall_edges;

      outcome = ENDED_WRONG;
      if (!answered) begin
        fail($sformatf("%s: not answered within %0d pclk cycles", what, ANSWER_CYCLES));
      end else if (error) begin
        outcome = ENDED_PSLVERR;
      end else if (kind == REFUSED_WRITE) begin
        fail($sformatf("%s: ended without PSLVERR on pclk edge %0d after the fall", what, after));
      end else if (after > 1) begin
        fail($sformatf("%s: ended without PSLVERR on pclk edge %0d after the fall, data %h", what, after, data));
      end else if (data !== expected) begin
        fail($sformatf("%s: ended without PSLVERR and with data %h in place of %h", what, data, expected));
      end else begin
        outcome = after > 0 ? ENDED_FIRST : ENDED_BEFORE;
      end

      wait_until(reset_fall + ANSWER_RESET);
      rst_n = 1;
      wait_cycles(16);
      alarm_watch = 1;
      if (kind == REFUSED_WRITE) begin
        reg_read(address, data);
        if (data !== expected) begin
          fail($sformatf("%s: map word %0d went from %h to %h", what, REFUSED_WORD, expected, data));
          map_shadow[REFUSED_WORD] = data;
        end
      end
    endtask

    static task answer_sweep(input int kind, input int phase);
      int end_edge;
      int outcome;
      int trials;
      int count [4];
      real first;
      real last;
      real step;
      real offset;
      real wrong_first;
      real wrong_last;
      answer_reference(kind, phase, end_edge);
      step = ANSWER_STEP;
      first = FALL_FIRST;
      if (kind == COUNTER_READ) begin
        step = COUNTER_STEP;
        first = (end_edge - 1) * pclk_period - COUNTER_LEAD + FALL_FIRST;
      end
      last = end_edge * pclk_period + 1.0;
      count = '{0, 0, 0, 0};
      trials = 0;
      offset = first;
      wrong_first = 0.0;
      wrong_last = 0.0;
      while (offset < last) begin
        answer_trial(kind, phase, offset, outcome);
        if (outcome == ENDED_WRONG && count[ENDED_WRONG] == 0) begin
          wrong_first = offset;
        end
        if (outcome == ENDED_WRONG) begin
          wrong_last = offset;
        end
        count[outcome]++;
        trials++;
        offset = first + trials * step;
      end
      note($sformatf("%s, phase %0d: %0d fall times from %0.3f to %0.3f ns: %0d PSLVERR, %0d answered before the fall, %0d on the first pclk edge after it, %0d wrong",
                     answer_kind(kind), phase, trials, first, offset - step, count[ENDED_PSLVERR], count[ENDED_BEFORE],
                     count[ENDED_FIRST], count[ENDED_WRONG]));
      if (count[ENDED_WRONG] != 0) begin
        note($sformatf("%s, phase %0d: wrong outcomes for falls from %0.3f to %0.3f ns", answer_kind(kind), phase,
                       wrong_first, wrong_last));
      end
    endtask

    static task run_reset_answer();
      int index;
      watchdog_cycles = 1500000;
      power_on();
      load_case("identity", index);
      load_map(index);
      if (map_shadow[ANSWER_WORD] == '0) begin
        fail($sformatf("bench: map word %0d of %s is 0, so a cleared answer would pass for it", ANSWER_WORD, case_name[index]));
      end

      for (int phase = 0; phase < STOP_PHASES; phase += STOP_PHASES / ANSWER_PHASES) begin
        answer_sweep(ID_READ, phase);
        answer_sweep(MAP_READ, phase);
        answer_sweep(REFUSED_WRITE, phase);
      end
      answer_sweep(COUNTER_READ, 0);
      expect_map(0, MAP_WORDS - 1);
      expect_status(32'hFFFF_FFFF, 32'h0, "after the reset answer run");
      expect_alarm(32'h0, "after the reset answer run");
    endtask

    static function string skew_kind(input int kind);
      case (kind)
        COMMIT_WRITE: return "commit";
        MAP_WRITE: return "map write";
        ALARM_CLEAR: return "ALARM clear";
        default: return "counter clear";
      endcase
    endfunction

    static function string seen_names(input logic [5:0] seen);
      string text;
      string names [6];
      names = '{"command_commit", "command_cancel", "alarm_clear", "counter_access", "counter_clear", "map select"};
      text = "";
      for (int index = 0; index < 6; index++) begin
        if (seen[index]) begin
          text = text == "" ? names[index] : {text, " ", names[index]};
        end
      end
      return text == "" ? "nothing" : text;
    endfunction

    static task skew_access(input int kind, output bit write, output logic [11:0] address, output logic [31:0] data);
      write = 1;
      case (kind)
        COMMIT_WRITE: begin
          address = CONTROL_ADDRESS;
          data = COMMIT;
        end
        MAP_WRITE: begin
          address = map_address(SKEW_WORD);
          data = ~map_shadow[SKEW_WORD];
        end
        ALARM_CLEAR: begin
          address = ALARM_ADDRESS;
          data = ALARM_DEFINED;
        end
        default: begin
          address = counter_address(1, 5);
          data = '0;
        end
      endcase
    endtask

    // core side outputs that perform each kind: command_commit, map select, alarm_clear, counter_clear
    static function logic [5:0] skew_effect(input int kind);
      case (kind)
        COMMIT_WRITE: return 6'b000001;
        MAP_WRITE: return 6'b100000;
        ALARM_CLEAR: return 6'b000100;
        default: return 6'b010000;
      endcase
    endfunction

    // A write set up on the first rising pclk edge P1 after pclk was held low across a core reset, SKEW_WAIT clk
    // cycles after rst_n rose. The pclk side still reads core_ready high and raises the request on P1, while
    // core_ready falls on the same edge. The first stage of the request synchroniser is held at its old value for
    // delay clk edges after P1, so the request reaches the core side that much later than core_ready. The core
    // reset clears every alarm and counter and pclk cannot run an access before P1, so an ALARM or counter clear
    // performed by mistake is seen on the core side's outputs alone.
    static task skew_trial(input int kind, input int delay, input int phase, output bit wrong);
      int fall;
      int rise;
      int setup_cycle;
      int stopped_edges;
      longint restart_ps;
      longint stretch_ps;
      real now;
      logic [11:0] address;
      logic [31:0] write_data;
      logic [31:0] data;
      logic [31:0] status;
      bit write;
      bit error;
      bit answered;
      string what;
      what = $sformatf("%s at the pclk restart after a core reset with the request %0d clk edges late in phase %0d",
                       skew_kind(kind), delay, phase);
      skew_access(kind, write, address, write_data);

      // stop planned on a rising pclk edge with the bridge idle
      repeat (6) @(posedge pclk);
      fall = cycle + 4;
      rise = fall + STOP_RESET;
      setup_cycle = rise + SKEW_WAIT;
      restart_ps = longint'((2 * setup_cycle + 1) * clk_period * 500.0 + (phase + 0.5) * clk_period * 1000.0 / STOP_PHASES);
      now = $realtime;
      stretch_ps = restart_ps - longint'(now * 1000.0) - longint'(pclk_period * 1000.0);
      pclk_stretch = real'(stretch_ps) / 1000.0;
      @(negedge pclk);
      stopped_edges = pclk_edges;

      // core reset and access
      fork
        begin
          wait_until(fall);
          alarm_watch = 0;
          rst_n = 0;
          reset_model();
          wait_until(rise);
          rst_n = 1;
        end
        begin
          wait_until(setup_cycle);
          if (pclk_edges != stopped_edges) begin
            $display("BENCH FAIL bench: pclk ran during its stop");
            $finish;
          end
          skew_seen = '0;
          skew_held = 0;
          skew_watch = 1;
          skew_delay = delay;
          skew_armed = 1;
          apb_access_now(write, address, write_data, 4'hF, ANSWER_CYCLES, data, error, answered);
        end
      join
      expect_take(setup_cycle + 1);
      wait_cycles(SKEW_SETTLE);
      skew_watch = 0;
      wrong = !answered || !error || skew_seen != '0;
      if (delay > 0 && !skew_held) begin
        fail($sformatf("bench: %s: the request synchroniser was not held", what));
      end
      if (!answered) begin
        fail($sformatf("%s: not answered within %0d pclk cycles", what, ANSWER_CYCLES));
      end else if (!error) begin
        fail($sformatf("%s: answered without PSLVERR, core side drove %s", what, seen_names(skew_seen)));
      end else if (skew_seen != '0) begin
        fail($sformatf("%s: answered with PSLVERR but performed, core side drove %s", what, seen_names(skew_seen)));
      end

      // nothing left behind, then the same access performed normally
      repeat (3) @(posedge pclk);
      read_status(status);
      if (status[FILL_BUSY]) begin
        fail($sformatf("%s: a fill runs after the refused access", what));
      end
      if (kind == MAP_WRITE) begin
        reg_read(address, data);
        if (data !== map_shadow[SKEW_WORD]) begin
          fail($sformatf("%s: map word %0d went from %h to %h", what, SKEW_WORD, map_shadow[SKEW_WORD], data));
          map_shadow[SKEW_WORD] = data;
        end
      end
      skew_seen = '0;
      skew_watch = 1;
      apb_transfer(write, address, write_data, 4'hF, data, error);
      wait_cycles(SKEW_SETTLE);
      skew_watch = 0;
      if (error) begin
        fail($sformatf("%s: the next %s was answered with PSLVERR", what, skew_kind(kind)));
      end else if ((skew_seen & skew_effect(kind)) != skew_effect(kind)) begin
        fail($sformatf("%s: the next %s was answered OKAY, core side drove %s", what, skew_kind(kind),
                       seen_names(skew_seen)));
      end
      if (kind == MAP_WRITE && !error) begin
        map_shadow[SKEW_WORD] = write_data;
        expect_map(SKEW_WORD, SKEW_WORD);
      end
      if (kind == COMMIT_WRITE) begin
        reg_write(CONTROL_ADDRESS, CANCEL);
      end
      alarm_watch = 1;
    endtask

    static task run_reset_skew();
      int index;
      int wrong_phases;
      bit wrong;
      watchdog_cycles = 80000;
      power_on();
      if (!SPLIT_FORCES) begin
        fail("bench: reset_skew holds the request synchroniser inside the APB core and needs the bench built with BENCH_INSIDE defined");
        return;
      end
      load_case("identity", index);
      load_map(index);

      for (int kind = COMMIT_WRITE; kind <= COUNTER_CLEAR; kind++) begin
        for (int delay = 0; delay < SKEW_DELAYS; delay++) begin
          wrong_phases = 0;
          for (int phase = 0; phase < STOP_PHASES; phase++) begin
            skew_trial(kind, delay, phase, wrong);
            wrong_phases += wrong;
          end
          note($sformatf("%s at the pclk restart, request %0d clk edges late: %0d of %0d phases not refused cleanly",
                         skew_kind(kind), delay, wrong_phases, STOP_PHASES));
        end
      end
      expect_map(0, MAP_WORDS - 1);
      expect_status(32'hFFFF_FFFF, 32'h0, "after the reset skew run");
      expect_alarm(32'h0, "after the reset skew run");
    endtask

    static task finish_bench();
      running = 0;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    endtask

  endclass

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    while (running) begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts on an odd picosecond so that its edges never meet those of clk
  initial begin
    #(PCLK_OFFSET);
    while (running) begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
      if (!pclk && pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // cycle in which the bench changed rst_n, as the core samples it
  always @(posedge clk) begin
    if (dut_rst_n !== sampled_rst_n) begin
      if (dut_rst_n) begin
        reset_rise = cycle;
        reset_check_due = 1;
      end else begin
        reset_fall = cycle;
      end
      sampled_rst_n = dut_rst_n;
    end
  end

  // rising pclk edge that takes an access, with a frame start placed from it
  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_psel && !apb_taken) begin
      apb_taken = 1;
      apb_take_cycle = cycle;
      apb_take_edges = pclk_edges;
      if (frame_after_take != NONE) begin
        next_frame = cycle + frame_after_take;
        frame_after_take = NONE;
      end
    end
  end

  initial begin
    for (int entry = 0; entry < RING; entry++) begin
      ring_word[entry] = -1;
      ring_mode[entry] = NO_CHECK;
    end
    for (int at = 0; at < LOG_WORDS; at++) begin
      clock_seen[at] = '0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int k = 0; k < 4; k++) begin
        inject_length[port][k] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int port = 0; port <= PORTS; port++) begin
        expected_count[k][port] = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (running) begin
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
        $finish;
      end
      bench::log_clocks();
      bench::sample_egress();
      bench::present_word();
      bench::watch_alarms();
    end
  end

  function automatic string port_register(input int index);
    case (index)
      0: return "state";
      1: return "request";
      2: return "pready";
      3: return "pslverr";
      4: return "prdata";
      5: return "address";
      6: return "write";
      7: return "write_data";
      8: return "strobe";
      9: return "u_ready_sync.first";
      10: return "u_ready_sync.q";
      11: return "u_ack_sync.first";
      12: return "u_ack_sync.q";
      13: return "u_reset_sync.first";
      default: return "u_reset_sync.reset_n";
    endcase
  endfunction

  // The reset split forces registers inside the DUT's APB port. The design's bench may not reach inside the
  // design, so this part is built only with BENCH_INSIDE defined, as the split's bench case does.
`ifdef BENCH_INSIDE
  xc_apb_port shadow_port (
    .pclk(pclk),
    .presetn(dut_presetn),
    .rst_n(shadow_rst_n),
    .core_reset_n(dut.core_reset_n),
    .psel(dut_apb_psel),
    .pwrite(dut_apb_pwrite),
    .paddr(dut_apb_paddr[11:2]),
    .pwdata(dut_apb_pwdata),
    .pstrb(dut_apb_pstrb),
    .prdata(),
    .pready(),
    .pslverr(),
    .request(),
    .address(),
    .write(),
    .write_data(),
    .strobe(),
    .ack(dut.ack),
    .response_data(dut.response_data),
    .response_error(dut.response_error)
  );

  logic [31:0] port_forced [PORT_REGISTERS];

  function automatic logic [31:0] port_read(input int side, input int index);
    if (side == SHADOW_SIDE) begin
      case (index)
        0: return 32'(shadow_port.state);
        1: return 32'(shadow_port.request);
        2: return 32'(shadow_port.pready);
        3: return 32'(shadow_port.pslverr);
        4: return shadow_port.prdata;
        5: return 32'(shadow_port.address);
        6: return 32'(shadow_port.write);
        7: return shadow_port.write_data;
        8: return 32'(shadow_port.strobe);
        9: return 32'(shadow_port.u_ready_sync.first);
        10: return 32'(shadow_port.u_ready_sync.q);
        11: return 32'(shadow_port.u_ack_sync.first);
        12: return 32'(shadow_port.u_ack_sync.q);
        13: return 32'(shadow_port.u_reset_sync.first);
        default: return 32'(shadow_port.u_reset_sync.reset_n);
      endcase
    end else begin
      case (index)
        0: return 32'(dut.u_apb_port.state);
        1: return 32'(dut.u_apb_port.request);
        2: return 32'(dut.u_apb_port.pready);
        3: return 32'(dut.u_apb_port.pslverr);
        4: return dut.u_apb_port.prdata;
        5: return 32'(dut.u_apb_port.address);
        6: return 32'(dut.u_apb_port.write);
        7: return dut.u_apb_port.write_data;
        8: return 32'(dut.u_apb_port.strobe);
        9: return 32'(dut.u_apb_port.u_ready_sync.first);
        10: return 32'(dut.u_apb_port.u_ready_sync.q);
        11: return 32'(dut.u_apb_port.u_ack_sync.first);
        12: return 32'(dut.u_apb_port.u_ack_sync.q);
        13: return 32'(dut.u_apb_port.u_reset_sync.first);
        default: return 32'(dut.u_apb_port.u_reset_sync.reset_n);
      endcase
    end
  endfunction

  function automatic logic [PORT_REGISTERS-1:0] port_difference();
    logic [PORT_REGISTERS-1:0] differ;
    for (int index = 0; index < PORT_REGISTERS; index++) begin
      differ[index] = port_read(DUT_SIDE, index) !== port_read(SHADOW_SIDE, index);
    end
    return differ;
  endfunction

  // a variable keeps its forced value after the release until its next assignment
  task automatic force_port(input logic [PORT_REGISTERS-1:0] mask);
    for (int index = 0; index < PORT_REGISTERS; index++) begin
      port_forced[index] = port_read(SHADOW_SIDE, index);
    end
    if (mask[0]) force dut.u_apb_port.state = type(dut.u_apb_port.state)'(port_forced[0][1:0]);
    if (mask[1]) force dut.u_apb_port.request = port_forced[1][0];
    if (mask[2]) force dut.u_apb_port.pready = port_forced[2][0];
    if (mask[3]) force dut.u_apb_port.pslverr = port_forced[3][0];
    if (mask[4]) force dut.u_apb_port.prdata = port_forced[4];
    if (mask[5]) force dut.u_apb_port.address = port_forced[5][9:0];
    if (mask[6]) force dut.u_apb_port.write = port_forced[6][0];
    if (mask[7]) force dut.u_apb_port.write_data = port_forced[7];
    if (mask[8]) force dut.u_apb_port.strobe = port_forced[8][3:0];
    if (mask[9]) force dut.u_apb_port.u_ready_sync.first = port_forced[9][0];
    if (mask[10]) force dut.u_apb_port.u_ready_sync.q = port_forced[10][0];
    if (mask[11]) force dut.u_apb_port.u_ack_sync.first = port_forced[11][0];
    if (mask[12]) force dut.u_apb_port.u_ack_sync.q = port_forced[12][0];
    if (mask[13]) force dut.u_apb_port.u_reset_sync.first = port_forced[13][0];
    if (mask[14]) force dut.u_apb_port.u_reset_sync.reset_n = port_forced[14][0];
    #(SPLIT_STEP / 2.0);
    if (mask[0]) release dut.u_apb_port.state;
    if (mask[1]) release dut.u_apb_port.request;
    if (mask[2]) release dut.u_apb_port.pready;
    if (mask[3]) release dut.u_apb_port.pslverr;
    if (mask[4]) release dut.u_apb_port.prdata;
    if (mask[5]) release dut.u_apb_port.address;
    if (mask[6]) release dut.u_apb_port.write;
    if (mask[7]) release dut.u_apb_port.write_data;
    if (mask[8]) release dut.u_apb_port.strobe;
    if (mask[9]) release dut.u_apb_port.u_ready_sync.first;
    if (mask[10]) release dut.u_apb_port.u_ready_sync.q;
    if (mask[11]) release dut.u_apb_port.u_ack_sync.first;
    if (mask[12]) release dut.u_apb_port.u_ack_sync.q;
    if (mask[13]) release dut.u_apb_port.u_reset_sync.first;
    if (mask[14]) release dut.u_apb_port.u_reset_sync.reset_n;
  endtask

  // The DUT's port sees the clear of rst_n just before the split edge E and the shadow's port just after it.
  // Both are compared right after E, and the DUT's registers in split_mask take the shadow's values.
  always @(posedge pclk) begin
    if (split_countdown > 0) begin
      split_countdown--;
      if (split_countdown == 0) begin
        #(pclk_period - 2.0 * SPLIT_STEP);
        split_before = port_difference();
        #(SPLIT_STEP);
        split_hold = 1;
        rst_n = 0;
        dut_rst_n = 0;
        #(2.0 * SPLIT_STEP);
        split_hold = 0;
        shadow_rst_n = 0;
        #(SPLIT_STEP);
        split_differ = port_difference();
        force_port(split_mask & split_differ);
        split_done = 1;
      end
    end
  end
`endif

  // rst_n is set from module code at the planned instant, since a change made in a class method would reach the
  // design only at the port copy's next whole nanosecond
  always @(posedge pclk) begin
    if (fall_countdown > 0) begin
      fall_countdown--;
      if (fall_countdown == 0) begin
        #(fall_offset);
        alarm_watch = 0;
        rst_n = 0;
        dut_rst_n = 0;
        bench::reset_model();
        fall_edges = pclk_edges;
        fall_done = 1;
      end
    end
  end

  // The request synchroniser and the core side's outputs are inside the design, so this part too is built only
  // with BENCH_INSIDE defined.
`ifdef BENCH_INSIDE
  always @(posedge pclk) begin
    if (skew_armed) begin
      skew_armed = 0;
      if (skew_delay > 0) begin
        force dut.u_apb_core.u_request_sync.first = 1'b0;
        skew_held = 1;
        repeat (skew_delay) @(posedge clk);
        #(SPLIT_STEP);
        release dut.u_apb_core.u_request_sync.first;
      end
    end
  end

  always @(posedge clk) begin
    if (skew_watch) begin
      skew_seen |= {!dut.u_apb_core.map_select_n, |dut.u_apb_core.counter_clear, dut.u_apb_core.counter_access,
                    |dut.u_apb_core.alarm_clear, dut.u_apb_core.command_cancel, dut.u_apb_core.command_commit};
    end
  end
`endif

  always @(negedge clk) begin
    if (alarm_map === 1'b1 && last_alarm_map !== 1'b1) begin
      alarm_map_rise = cycle;
    end
    last_alarm_map = alarm_map;
  end

  // apb held quiet while presetn is low
  always @(posedge pclk) begin
    if (apb_reset_watch && !presetn) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        bench::fail($sformatf("APB outputs not held at 0 in APB reset: pready %b pslverr %b prdata %h",
                              apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    if (!bench::file_exists({case_directory, "/none.map.hex"}) && bench::file_exists({"../../", case_directory, "/none.map.hex"})) begin
      case_directory = {"../../", case_directory};
    end
    bench::note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "workload": bench::run_workload();
      "idle": bench::run_idle();
      "engine": bench::run_engine();
      "swap": bench::run_swap();
      "errors": bench::run_errors();
      "resets": begin
        bench::run_resets();
        bench::core_reset(20);
        bench::run_reset_answer();
      end
      "frames": bench::run_frames();
      "counters": bench::run_counters();
      "edges": bench::run_edges();
      "faults": bench::run_faults();
      "refusals": bench::run_refusals();
      "pclk_stop": bench::run_pclk_stop();
      "reset_split": bench::run_reset_split();
      "reset_answer": bench::run_reset_answer();
      "reset_skew": bench::run_reset_skew();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_cycles(LATENCY + 4);
    bench::finish_bench();
  end

endmodule

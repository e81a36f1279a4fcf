module xc_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         cancel,
  input  logic         page,
  output logic         map_csb,
  output logic [8:0]   map_addr,
  input  logic [31:0]  map_dout,
  output logic         settings_csb,
  output logic         settings_web,
  output logic [7:0]   settings_addr,
  output logic [159:0] settings_din,
  output logic         busy,
  output logic         done,
  output logic         error,
  output logic [1:0]   error_code,
  output logic [5:0]   error_slot,
  output logic [4:0]   error_output,
  output logic         equipped
);

  localparam int LAST_CYCLE = xc_pkg::SLOT_CYCLES - 1;
  localparam int LAST_SLOT = xc_pkg::SLOTS - 1;

  localparam logic [1:0] ERROR_PARITY = 2'd1;
  localparam logic [1:0] ERROR_DUPLICATE = 2'd2;
  localparam logic [1:0] ERROR_ROUTE = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    COMPLETE,
    PREPARE,
    STEP_OUTPUT,
    STEP_INPUT,
    RELABEL,
    MIDDLE,
    PARITY,
    ROUTE,
    DECIDE,
    WRITE,
    PAD
  } phase_t;

  // word layout
  function automatic int bus_of_word(input int word_bit);
    int memory;
    int position;
    memory = word_bit / 32;
    position = word_bit % 32;
    if (memory < 4 && position < 29) begin
      return 29 * memory + position;
    end
    if (memory == 4 && position < 25) begin
      return 116 + position;
    end
    return -1;
  endfunction

  function automatic int piece_of_bus(input int bus_bit);
    for (int piece = 0; piece < xc_pkg::PIECES; piece++) begin
      if (bus_bit >= xc_pkg::piece_lo(piece) && bus_bit <= xc_pkg::piece_hi(piece)) begin
        return piece;
      end
    end
    return 0;
  endfunction

  function automatic int element_of_bus(input int bus_bit);
    int piece;
    int count;
    piece = piece_of_bus(bus_bit);
    count = bus_bit - xc_pkg::piece_lo(piece);
    for (int earlier = 0; earlier < piece; earlier++) begin
      if (xc_pkg::piece_stage(earlier) == xc_pkg::piece_stage(piece)) begin
        count += xc_pkg::piece_hi(earlier) - xc_pkg::piece_lo(earlier);
      end
    end
    return count;
  endfunction

  function automatic int bus_of_element(input int stage, input int element);
    int count;
    count = 0;
    for (int piece = 0; piece < xc_pkg::PIECES; piece++) begin
      if (xc_pkg::piece_stage(piece) == stage) begin
        for (int bus_bit = xc_pkg::piece_lo(piece); bus_bit < xc_pkg::piece_hi(piece); bus_bit++) begin
          if (count == element) begin
            return bus_bit;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic logic [4:0] first_set(input logic [31:0] flags);
    logic [4:0] index;
    index = '0;
    for (int position = 31; position >= 0; position--) begin
      if (flags[position]) begin
        index = 5'(position);
      end
    end
    return index;
  endfunction

  phase_t phase;
  logic [7:0] cycle;
  logic [5:0] slot;
  logic [4:0] count;
  logic [1:0] level;
  logic slot_end;

  logic [1:0] read_valid;
  logic [1:0][2:0] read_index;
  logic [31:0] map_word;
  logic check;

  logic [3:0][4:0] entry_select;
  logic [3:0] entry_equipped;
  logic [3:0] entry_parity_error;
  logic [3:0] entry_duplicate;
  logic [3:0] entry_error;
  logic [1:0] entry_first;
  logic [31:0] claimed;

  logic [31:0][4:0] target;
  logic [31:0] target_equipped;
  logic [31:0] free;
  logic [4:0] first_free;
  logic [4:0] completion_input;

  logic [31:0][4:0] forward;
  logic [31:0][4:0] inverse;
  logic [3:0][31:0][4:0] relabel_forward;
  logic [3:0][31:0][4:0] relabel_inverse;
  logic [4:0] current;
  logic [4:0] loop_start;
  logic [4:0] loop_input;
  logic [4:0] next_output;
  logic [4:0] first_uncoloured;
  logic closed;
  logic [15:0] coloured;
  logic [15:0] output_colour;
  logic [15:0] input_colour;

  logic [159:0] word;
  logic [159:0] word_next;
  logic [6:0] address;
  logic [2:0] address_check;
  logic [140:0] bus;
  logic [9:0][159:0] lanes;
  logic [31:0] mismatch;
  logic [31:0] mismatch_seen;

  logic failure;
  logic [1:0] failure_code;
  logic [4:0] failure_output;

  assign slot_end = (phase == PAD) && (cycle == 8'(LAST_CYCLE));
  assign check = (phase == READ) && read_valid[1];

  // map read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || start || cancel) begin
      read_valid <= '0;
    end else begin
      read_valid[0] <= ~map_csb;
      read_valid[1] <= read_valid[0];
    end
  end

  // the read data are only stable from the falling edge, so they are captured at the pins unconditionally
  always_ff @(posedge clk) begin
    map_word <= map_dout;
    read_index[0] <= map_addr[2:0];
    read_index[1] <= read_index[0];
  end

  // entry checks
  always_comb begin
    claimed = '0;
    for (int entry = 0; entry < 4; entry++) begin
      entry_select[entry] = map_word[8*entry +: 5];
      entry_equipped[entry] = map_word[8*entry + 5];
      entry_parity_error[entry] = ~^map_word[8*entry +: 8];
      entry_duplicate[entry] = entry_equipped[entry] && !free[entry_select[entry]];
      for (int earlier = 0; earlier < 3; earlier++) begin
        if (earlier < entry && entry_equipped[entry] && entry_equipped[earlier] && entry_select[earlier] == entry_select[entry]) begin
          entry_duplicate[entry] = 1'b1;
        end
      end
      if (entry_equipped[entry]) begin
        claimed[entry_select[entry]] = 1'b1;
      end
    end
  end

  assign entry_error = entry_parity_error | entry_duplicate;
  always_comb begin
    entry_first = 2'd3;
    for (int entry = 2; entry >= 0; entry--) begin
      if (entry_error[entry]) begin
        entry_first = 2'(entry);
      end
    end
  end

  // completion
  assign first_free = first_set(free);
  assign completion_input = target_equipped[0] ? target[0] : first_free;

  // looping step
  assign next_output = inverse[loop_input ^ 5'd1];
  assign first_uncoloured = first_set({16'd0, ~coloured}) << 1;

  // a walk can only come back to the first output of its loop, so this compare stands for the coloured test
  assign closed = (next_output == loop_start);

  // subnetwork relabelling
  for (genvar level_index = 0; level_index < 4; level_index++) begin : g_relabel
    localparam int WIDTH = 5 - level_index;
    localparam int MASK = (1 << (WIDTH - 1)) - 1;
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      localparam int BASE = (lane >> WIDTH) << WIDTH;
      localparam int COLOUR = (lane >> (WIDTH - 1)) & 1;
      localparam int ELEMENT = BASE / 2 + (lane & MASK);
      localparam int EVEN = BASE + 2 * (lane & MASK);
      logic output_pick;
      logic input_pick;
      logic [4:0] forward_source;
      logic [4:0] inverse_source;
      assign output_pick = output_colour[ELEMENT] ^ COLOUR[0];
      assign input_pick = input_colour[ELEMENT] ^ COLOUR[0];
      assign forward_source = output_pick ? forward[EVEN + 1] : forward[EVEN];
      assign inverse_source = input_pick ? inverse[EVEN + 1] : inverse[EVEN];
      assign relabel_forward[level_index][lane] = 5'(lane & ~MASK) | ((forward_source >> 1) & 5'(MASK));
      assign relabel_inverse[level_index][lane] = 5'(lane & ~MASK) | ((inverse_source >> 1) & 5'(MASK));
    end
  end

  // settings word
  assign address = {page, slot};
  assign address_check = xc_pkg::address_check(address);

  for (genvar word_bit = 0; word_bit < 160; word_bit++) begin : g_word
    localparam int BUS = bus_of_word(word_bit);
    if (BUS < 0 && word_bit < 128) begin : g_check
      assign word_next[word_bit] = (phase == PARITY) ? address_check[word_bit % 32 - 29] : word[word_bit];
    end else if (BUS < 0) begin : g_tag
      assign word_next[word_bit] = (phase == PARITY) ? address[word_bit - 153] : word[word_bit];
    end else if (BUS == xc_pkg::piece_hi(piece_of_bus(BUS))) begin : g_parity
      localparam int LOW = word_bit - (BUS - xc_pkg::piece_lo(piece_of_bus(BUS)));
      localparam int LENGTH = word_bit - LOW;
      assign word_next[word_bit] = (phase == PARITY) ? ~^word[LOW +: LENGTH] : word[word_bit];
    end else begin : g_element
      localparam int STAGE = xc_pkg::piece_stage(piece_of_bus(BUS));
      localparam int ELEMENT = element_of_bus(BUS);
      if (STAGE < 5) begin : g_input_column
        assign word_next[word_bit] = (phase == RELABEL && level == 2'(STAGE - 1)) ? input_colour[ELEMENT] : word[word_bit];
      end else if (STAGE == 5) begin : g_middle
        assign word_next[word_bit] = (phase == MIDDLE) ? forward[2 * ELEMENT][0] : word[word_bit];
      end else begin : g_output_column
        localparam int HALF = 1 << (STAGE - 5);
        localparam int COLUMN = (ELEMENT / (HALF - 1)) * HALF + ELEMENT % (HALF - 1) + 1;
        assign word_next[word_bit] = (phase == RELABEL && level == 2'(9 - STAGE)) ? output_colour[COLUMN] : word[word_bit];
      end
    end
  end

  // route check
  for (genvar memory = 0; memory < 5; memory++) begin : g_bus
    localparam int LENGTH = (memory < 4) ? 29 : 25;
    assign bus[29 * memory +: LENGTH] = word[32 * memory +: LENGTH];
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_identity
    assign lanes[0][5 * lane +: 5] = 5'(lane);
  end

  // xc_pkg::stage_bits on a signal does not get through the synthesis front end, so the same positions are fixed at elaboration
  for (genvar stage = 1; stage <= 9; stage++) begin : g_route
    logic [15:0] elements;
    for (genvar element = 0; element < 16; element++) begin : g_element
      if (element < xc_pkg::stage_elements(stage)) begin : g_used
        localparam int POSITION = bus_of_element(stage, element);
        assign elements[element] = bus[POSITION];
      end else begin : g_unused
        assign elements[element] = 1'b0;
      end
    end
    xc_waksman_stage #(
      .STAGE(stage),
      .WIDTH(5)
    ) u_stage (
      .lanes_in(lanes[stage - 1]),
      .elements(elements),
      .lanes_out(lanes[stage])
    );
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_compare
    assign mismatch[lane] = lanes[9][5 * lane +: 5] != target[lane];
  end

  // stop reasons
  always_comb begin
    failure = 1'b0;
    failure_code = ERROR_ROUTE;
    failure_output = first_set(mismatch_seen);
    if (check && entry_error != '0) begin
      failure = 1'b1;
      failure_code = entry_parity_error[entry_first] ? ERROR_PARITY : ERROR_DUPLICATE;
      failure_output = {read_index[1], entry_first};
    end
    if (phase == DECIDE && mismatch_seen != '0) begin
      failure = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mismatch_seen <= mismatch;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
      error_slot <= '0;
      error_output <= '0;
      equipped <= 1'b0;
      cycle <= '0;
      slot <= '0;
      count <= '0;
      level <= '0;
    end else if (cancel) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else if (start) begin
      phase <= READ;
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
      error_slot <= '0;
      error_output <= '0;
      equipped <= 1'b0;
      cycle <= '0;
      slot <= '0;
      count <= '0;
    end else if (failure) begin
      phase <= IDLE;
      busy <= 1'b0;
      error <= 1'b1;
      error_code <= failure_code;
      error_slot <= slot;
      error_output <= failure_output;
    end else if (busy) begin
      done <= 1'b0;
      error <= 1'b0;
      cycle <= (cycle == 8'(LAST_CYCLE)) ? '0 : cycle + 8'd1;
      count <= count + 5'd1;
      if (check && entry_equipped != '0) begin
        equipped <= 1'b1;
      end
      case (phase)
        READ: begin
          if (count == 5'd9) begin
            phase <= COMPLETE;
            count <= '0;
          end
        end
        COMPLETE: begin
          if (count == 5'd31) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          phase <= STEP_OUTPUT;
          level <= '0;
          count <= '0;
        end
        STEP_OUTPUT: begin
          phase <= STEP_INPUT;
          count <= count;
        end
        STEP_INPUT: begin
          if (count == 5'd15) begin
            phase <= RELABEL;
          end else begin
            phase <= STEP_OUTPUT;
          end
        end
        RELABEL: begin
          if (level == 2'd3) begin
            phase <= MIDDLE;
          end else begin
            phase <= STEP_OUTPUT;
          end
          level <= level + 2'd1;
          count <= '0;
        end
        MIDDLE: begin
          phase <= PARITY;
        end
        PARITY: begin
          phase <= ROUTE;
        end
        ROUTE: begin
          phase <= DECIDE;
        end
        DECIDE: begin
          phase <= WRITE;
        end
        WRITE: begin
          phase <= PAD;
        end
        PAD: begin
          if (slot_end && slot == 6'(LAST_SLOT)) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end else if (slot_end) begin
            phase <= READ;
            slot <= slot + 6'd1;
            count <= '0;
          end
        end
        default: begin
        end
      endcase
    end else begin
      done <= 1'b0;
      error <= 1'b0;
    end
  end

  // permutation and looping state
  always_ff @(posedge clk) begin
    case (phase)
      READ: begin
        if (count == '0) begin
          free <= '1;
        end else if (check) begin
          free <= free & ~claimed;
          target <= {entry_select, target[31:4]};
          target_equipped <= {entry_equipped, target_equipped[31:4]};
        end
      end
      COMPLETE: begin
        target <= {completion_input, target[31:1]};
        target_equipped <= {1'b1, target_equipped[31:1]};
        inverse[completion_input] <= count;
        if (!target_equipped[0]) begin
          free[first_free] <= 1'b0;
        end
      end
      PREPARE: begin
        forward <= target;
        current <= '0;
        loop_start <= '0;
        coloured <= '0;
      end
      STEP_OUTPUT: begin
        loop_input <= forward[current ^ 5'd1];
        coloured[current[4:1]] <= 1'b1;
        output_colour[current[4:1]] <= current[0];
      end
      STEP_INPUT: begin
        input_colour[loop_input[4:1]] <= ~loop_input[0];
        if (closed) begin
          current <= first_uncoloured;
          loop_start <= first_uncoloured;
        end else begin
          current <= next_output;
        end
      end
      RELABEL: begin
        forward <= relabel_forward[level];
        inverse <= relabel_inverse[level];
        current <= '0;
        loop_start <= '0;
        coloured <= '0;
      end
      default: begin
      end
    endcase
  end

  // sram pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  assign settings_din = word;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      map_csb <= 1'b1;
    end else if (start) begin
      map_csb <= 1'b0;
    end else if (failure) begin
      map_csb <= 1'b1;
    end else if (slot_end && slot != 6'(LAST_SLOT)) begin
      map_csb <= 1'b0;
    end else if (map_addr[2:0] == 3'd7) begin
      map_csb <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_addr <= '0;
    end else if (start) begin
      map_addr <= '0;
    end else if (slot_end) begin
      map_addr <= {slot + 6'd1, 3'd0};
    end else if (!map_csb && map_addr[2:0] != 3'd7) begin
      map_addr <= map_addr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel || start || failure) begin
      settings_csb <= 1'b1;
      settings_web <= 1'b1;
    end else if (phase == DECIDE) begin
      settings_csb <= 1'b0;
      settings_web <= 1'b0;
    end else begin
      settings_csb <= 1'b1;
      settings_web <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_addr <= '0;
    end else if (phase == DECIDE) begin
      settings_addr <= {1'b0, address};
    end
  end

endmodule

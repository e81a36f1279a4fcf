module xc_settings_read (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         frame_start,
  input  logic         swap_armed,
  input  logic         command_cancel,
  input  logic [1:0]   page_valid,
  input  logic [1:0]   page_equipped,
  input  logic [159:0] read_data,
  output logic         page,
  output logic         read_select_n,
  output logic [7:0]   read_address,
  output logic [140:0] settings_data,
  output logic         settings_valid,
  output logic         address_error
);

  localparam logic [5:0] LAST_SLOT = 6'(xc_pkg::SLOTS - 1);

  logic [5:0] slot;
  logic flip;

  // slot counter and page select
  assign flip = frame_start & swap_armed & ~command_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
      page <= 1'b0;
    end else begin
      if (frame_start || slot == LAST_SLOT) begin
        slot <= '0;
      end else begin
        slot <= slot + 6'd1;
      end
      if (flip) begin
        page <= ~page;
      end
    end
  end

  assign read_address = {1'b0, page, slot};
  assign read_select_n = ~(page_valid[page] & page_equipped[page]);

  // the copy for the address check counts in inverted form. its registers then differ
  // from the main copy in data and reset value, and synthesis cannot merge the two
  (* keep *) logic [5:0] check_slot_n;
  (* keep *) logic check_page_n;
  logic check_flip;

  assign check_flip = swap_armed & frame_start & ~command_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_slot_n <= '1;
      check_page_n <= 1'b1;
    end else begin
      if (frame_start || check_slot_n == ~LAST_SLOT) begin
        check_slot_n <= '1;
      end else begin
        check_slot_n <= check_slot_n - 6'd1;
      end
      if (check_flip) begin
        check_page_n <= ~check_page_n;
      end
    end
  end

  // read and capture stages
  logic read_valid;
  logic capture_valid;
  logic [6:0] expected_read;
  logic [6:0] expected_capture;
  logic [159:0] capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      expected_read <= '0;
      expected_capture <= '0;
      capture <= '0;
    end else begin
      read_valid <= ~read_select_n;
      expected_read <= ~{check_page_n, check_slot_n};
      capture_valid <= read_valid;
      if (read_valid) begin
        expected_capture <= expected_read;
        capture <= read_data;
      end
    end
  end

  // tag and address checks
  logic [2:0] expected_check;
  logic mismatch;

  assign expected_check = xc_pkg::address_check(expected_capture);

  always_comb begin
    mismatch = capture[159:153] != expected_capture;
    for (int sram = 0; sram < 4; sram++) begin
      if (capture[32*sram+29 +: 3] != expected_check) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_error <= 1'b0;
    end else begin
      address_error <= capture_valid & mismatch;
    end
  end

  // partition settings bus
  generate
    for (genvar sram = 0; sram < 4; sram++) begin : g_bus
      assign settings_data[29*sram +: 29] = capture[32*sram +: 29];
    end
  endgenerate

  assign settings_data[140:116] = capture[152:128];
  assign settings_valid = capture_valid;

endmodule

package xc_pkg;

  localparam int PORTS = 32;
  localparam int STAGES = 9;
  localparam int SLOTS = 48;
  localparam int SLOT_CYCLES = 192;
  localparam int SETTINGS_BITS = 141;
  localparam int WORD_BITS = 160;
  localparam int PIECES = 12;
  localparam int COUNTER_BITS = 16;

  // elements per stage, stage 1 first
  function automatic int stage_elements(input int stage);
    case (stage)
      6: return 8;
      7: return 12;
      8: return 14;
      9: return 15;
      default: return 16;
    endcase
  endfunction

  // parity pieces of the settings bus: bits lo to hi, with the parity bit at hi
  function automatic int piece_lo(input int piece);
    case (piece)
      0: return 0;
      1: return 17;
      2: return 29;
      3: return 35;
      4: return 52;
      5: return 58;
      6: return 70;
      7: return 87;
      8: return 96;
      9: return 109;
      10: return 116;
      default: return 125;
    endcase
  endfunction

  function automatic int piece_hi(input int piece);
    if (piece == PIECES - 1) begin
      return SETTINGS_BITS - 1;
    end
    return piece_lo(piece + 1) - 1;
  endfunction

  function automatic int piece_stage(input int piece);
    case (piece)
      0: return 1;
      1, 2: return 2;
      3: return 3;
      4, 5: return 4;
      6: return 5;
      7: return 6;
      8: return 7;
      9, 10: return 8;
      default: return 9;
    endcase
  endfunction

  // element bits of one stage taken from the settings bus, element 0 in bit 0
  function automatic logic [15:0] stage_bits(input logic [SETTINGS_BITS-1:0] bus, input int stage);
    logic [15:0] bits;
    int count;
    bits = '0;
    count = 0;
    for (int piece = 0; piece < PIECES; piece++) begin
      if (piece_stage(piece) == stage) begin
        for (int bit_index = piece_lo(piece); bit_index < piece_hi(piece); bit_index++) begin
          bits[count] = bus[bit_index];
          count++;
        end
      end
    end
    return bits;
  endfunction

  // three-bit address check of a settings word address {page, slot}
  function automatic logic [2:0] address_check(input logic [6:0] address);
    logic [2:0] check;
    check = '0;
    for (int column = 0; column < 7; column++) begin
      for (int row = 0; row < 3; row++) begin
        if (((column + 1) >> row) % 2 == 1) begin
          check[row] = check[row] ^ address[column];
        end
      end
    end
    return check;
  endfunction

endpackage

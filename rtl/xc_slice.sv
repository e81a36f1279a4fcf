module xc_slice #(
  parameter int RANKS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] ingress_data,
  output logic [287:0] egress_data,
  input  logic [140:0] settings_data,
  input  logic         settings_valid,
  input  logic [5:0]   counter_select,
  input  logic         counter_clear,
  output logic [15:0]  counter_data,
  output logic         alarm_settings,
  output logic         alarm_parity,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANES = xc_pkg::PORTS;
  localparam int LANE_BITS = 9;
  localparam int DATA_BITS = LANES * LANE_BITS;
  localparam int SET_BITS = xc_pkg::SETTINGS_BITS;
  localparam int CNT_BITS = xc_pkg::COUNTER_BITS;
  localparam int COUNTERS = LANES + 1;

  // a rank (register) follows stage k
  function automatic bit has_rank(input int k);
    int removed;
    removed = 9 - RANKS;
    return !((k % 2 == 1) && (k <= 7) && ((k + 1) / 2 <= removed));
  endfunction

  // cycles by which stage k's settings trail the settings input register
  function automatic int skew(input int k);
    int count;
    count = 0;
    for (int j = 1; j < k; j++) begin
      if (has_rank(j)) begin
        count++;
      end
    end
    return count;
  endfunction

  // the pieces of one stage occupy one contiguous range of the settings bus
  function automatic int stage_lo(input int k);
    for (int piece = 0; piece < xc_pkg::PIECES; piece++) begin
      if (xc_pkg::piece_stage(piece) == k) begin
        return xc_pkg::piece_lo(piece);
      end
    end
    return 0;
  endfunction

  function automatic int stage_hi(input int k);
    int hi;
    hi = 0;
    for (int piece = 0; piece < xc_pkg::PIECES; piece++) begin
      if (xc_pkg::piece_stage(piece) == k) begin
        hi = xc_pkg::piece_hi(piece);
      end
    end
    return hi;
  endfunction

  // bus bit that feeds element i of stage k, or -1. xc_pkg::stage_bits is the
  // definition of the element bits; it is evaluated here on constant one-hot
  // buses only, because yosys-slang cannot unroll it on a signal.
  function automatic int element_source(input int k, input logic [3:0] i);
    logic [SET_BITS-1:0] one_hot;
    logic [15:0] bits;
    for (int b = stage_lo(k); b <= stage_hi(k); b++) begin
      one_hot = '0;
      one_hot[b] = 1'b1;
      bits = xc_pkg::stage_bits(one_hot, k);
      if (bits[i]) begin
        return b;
      end
    end
    return -1;
  endfunction

  localparam int MAX_SKEW = skew(9);

  if (RANKS < 5 || RANKS > 9) begin : g_ranks_check
    $error("xc_slice: RANKS must be 5 to 9");
  end

  // boundary registers

  logic rst_q;
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // edge 1 ingress register, edges 2-4 align registers 1-3
  logic [DATA_BITS-1:0] ingress_q;
  logic [DATA_BITS-1:0] align1_q;
  logic [DATA_BITS-1:0] align2_q;
  logic [DATA_BITS-1:0] align3_q;

  always_ff @(posedge clk) begin
    ingress_q <= ingress_data;
    align1_q <= ingress_q;
    align2_q <= align1_q;
    align3_q <= align2_q;
  end

  // edge 4 settings input register
  logic [SET_BITS-1:0] settings_q;
  always_ff @(posedge clk) begin
    settings_q <= settings_data;
  end

  // valid_skew_q[0] is the settings valid input register, valid_skew_q[d] the
  // same bit d cycles later
  logic [MAX_SKEW:0] valid_skew_q;
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_skew_q <= '0;
    end else begin
      valid_skew_q[0] <= settings_valid;
      for (int d = 1; d <= MAX_SKEW; d++) begin
        valid_skew_q[d] <= valid_skew_q[d-1];
      end
    end
  end

  // network stages, their settings skew and settings parity checks

  logic [xc_pkg::PIECES-1:0] piece_error;

  genvar k, piece;
  generate
    for (k = 1; k <= 9; k++) begin : g_stage
      localparam int LO = stage_lo(k);
      localparam int HI = stage_hi(k);
      localparam int W = HI - LO + 1;
      localparam int D = skew(k);

      // settings of this stage, D cycles after the settings input register
      logic [W-1:0] stage_settings;
      if (D == 0) begin : g_no_skew
        assign stage_settings = settings_q[HI:LO];
      end else begin : g_skew
        logic [W-1:0] skew_q [1:D];
        always_ff @(posedge clk) begin
          skew_q[1] <= settings_q[HI:LO];
          for (int d = 2; d <= D; d++) begin
            skew_q[d] <= skew_q[d-1];
          end
        end
        assign stage_settings = skew_q[D];
      end

      // element bits of this stage, as xc_pkg::stage_bits(settings, k)
      logic [15:0] elements;
      for (genvar i = 0; i < 16; i++) begin : g_element
        localparam int SOURCE = element_source(k, 4'(i));
        if (SOURCE >= 0) begin : g_used
          assign elements[i] = stage_settings[SOURCE-LO];
        end else begin : g_absent
          assign elements[i] = 1'b0;
        end
      end

      // lanes and valid bit entering this stage
      logic [DATA_BITS-1:0] lanes_in;
      logic valid_in;
      if (k == 1) begin : g_first
        assign lanes_in = align3_q;
        assign valid_in = 1'b1;
      end else begin : g_next
        assign lanes_in = g_stage[k-1].lanes_next;
        assign valid_in = g_stage[k-1].valid_next;
      end

      // the valid bit is cleared at a stage whose settings are not valid
      logic stage_valid;
      assign stage_valid = valid_in & valid_skew_q[D];

      logic [DATA_BITS-1:0] lanes_out;
      xc_waksman_stage #(
        .STAGE(k),
        .WIDTH(LANE_BITS)
      ) u_stage (
        .lanes_in (lanes_in),
        .elements (elements),
        .lanes_out(lanes_out)
      );

      // what the next stage (or the egress) sees
      logic [DATA_BITS-1:0] lanes_next;
      logic valid_next;
      if (has_rank(k)) begin : g_rank
        logic [DATA_BITS-1:0] rank_q;
        logic rank_valid_q;
        always_ff @(posedge clk) begin
          rank_q <= lanes_out;
        end
        always_ff @(posedge clk) begin
          if (!rst_q) begin
            rank_valid_q <= 1'b0;
          end else begin
            rank_valid_q <= stage_valid;
          end
        end
        assign lanes_next = rank_q;
        assign valid_next = rank_valid_q;
      end else begin : g_unranked
        assign lanes_next = lanes_out;
        assign valid_next = stage_valid;
      end

      // odd parity over each piece of this stage, checked in valid words
      for (piece = 0; piece < xc_pkg::PIECES; piece++) begin : g_piece
        if (xc_pkg::piece_stage(piece) == k) begin : g_check
          assign piece_error[piece] =
            stage_valid & ~(^stage_settings[xc_pkg::piece_hi(piece)-LO:xc_pkg::piece_lo(piece)-LO]);
        end
      end
    end
  endgenerate

  // rank 9 is the egress register
  logic egress_valid;
  assign egress_data = g_stage[9].lanes_next;
  assign egress_valid = g_stage[9].valid_next;

  // egress parity check, error flags and alarms

  logic [LANES-1:0] lane_error;
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_error[p] = egress_valid & ~(^egress_data[p*LANE_BITS +: LANE_BITS]);
    end
  end

  logic [LANES-1:0] parity_error_q;
  logic settings_error_q;
  logic alarm_settings_q;
  logic alarm_parity_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      parity_error_q <= '0;
      settings_error_q <= 1'b0;
      alarm_settings_q <= 1'b0;
      alarm_parity_q <= 1'b0;
    end else begin
      parity_error_q <= lane_error;
      settings_error_q <= |piece_error;
      alarm_settings_q <= |piece_error;
      alarm_parity_q <= |lane_error;
    end
  end

  assign alarm_settings = alarm_settings_q;
  assign alarm_parity = alarm_parity_q;

  // counters and readout

  logic [5:0] select_q;
  logic clear_q;
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      select_q <= '0;
      clear_q <= 1'b0;
    end else begin
      select_q <= counter_select;
      clear_q <= counter_clear;
    end
  end

  // counters 0-31 per egress port, 32 settings; 33-63 read 0
  logic [63:0][CNT_BITS-1:0] counts;
  assign counts[63:COUNTERS] = '0;

  genvar c;
  generate
    for (c = 0; c < COUNTERS; c++) begin : g_counter
      logic increment;
      if (c < LANES) begin : g_port
        assign increment = parity_error_q[c];
      end else begin : g_settings
        assign increment = settings_error_q;
      end
      xc_slice_sat_counter #(
        .WIDTH(CNT_BITS)
      ) u_counter (
        .clk  (clk),
        .rst_n(rst_q),
        .inc  (increment),
        .clear(clear_q && (select_q == 6'(c))),
        .count(counts[c])
      );
    end
  endgenerate

  logic [CNT_BITS-1:0] counter_data_q;
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      counter_data_q <= '0;
    end else begin
      counter_data_q <= counts[select_q];
    end
  end

  assign counter_data = counter_data_q;

  // scan chains are stitched by the flow, so scan_en and scan_in are not read here

  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = &{1'b0, scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

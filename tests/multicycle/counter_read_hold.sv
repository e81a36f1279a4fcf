// the counter read is captured on the last step of a counter access, and the partition select that steers
// it must have held its value for at least the edge before
module counter_read_hold (
  input logic       clk,
  input logic [2:0] state,
  input logic [2:0] step,
  input logic [1:0] counter_partition
);

  localparam logic [2:0] COUNTER_ACCESS = 3'd3;
  localparam logic [2:0] LAST_COUNTER_STEP = 3'd6;

  logic past_valid = 1'b0;
  logic [1:0] last_partition;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    last_partition <= counter_partition;
    if (past_valid && state == COUNTER_ACCESS && step == LAST_COUNTER_STEP) begin
      assert (counter_partition == last_partition);
    end
  end

endmodule

bind xc_apb_core counter_read_hold hold (
  .clk               (clk),
  .state             (state),
  .step              (step),
  .counter_partition (counter_partition)
);

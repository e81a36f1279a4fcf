// core_ready on pclk: two stages behind the synchronised core reset. The first is also
// cleared at once by the pin rst_n, so that a core reset is seen however slowly pclk runs,
// and even if pclk stops meanwhile. That clear is asynchronous to pclk, so the first stage
// is a synchroniser stage for the assertion and the second, which takes no clear, gives
// the state machine a settled value; on the release both stages resolve the sample
module xc_ready_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic first,
  output logic q
);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
    end else begin
      first <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= first;
  end

endmodule

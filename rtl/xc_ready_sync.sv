// the first stage is also cleared at once by the pin rst_n, so that a core reset is seen
// however slowly pclk runs, and the second, which takes no clear, resolves that clear
module xc_ready_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first;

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

// 16-bit saturating error counter with synchronous active-low reset and clear.
// A clear in the same cycle as an increment leaves the counter at 1.
module xc_slice_sat_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             inc,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(WIDTH-1){1'b0}}, inc};
    end else if (inc && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule

module xc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic first;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first <= 1'b1;
      reset_n <= first;
    end
  end

endmodule

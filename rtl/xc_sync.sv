module xc_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first;

  generate
    if (ASYNC_RESET) begin : g_async
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          first <= RESET_VALUE;
          q <= RESET_VALUE;
        end else begin
          first <= d;
          q <= first;
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          first <= RESET_VALUE;
          q <= RESET_VALUE;
        end else begin
          first <= d;
          q <= first;
        end
      end
    end
  endgenerate

endmodule

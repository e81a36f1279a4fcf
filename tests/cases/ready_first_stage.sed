s/^  always_ff @(posedge clk) begin$/  always_comb begin/
s/^    q <= first;$/    q = first;/

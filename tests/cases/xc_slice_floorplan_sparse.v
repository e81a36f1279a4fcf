module xc_slice (clk);
  input clk;

  sky130_fd_sc_hd__buf_1 u_buf (.A(clk), .X());
endmodule

module xc_core (clk);
  input clk;

  xc_slice u_slice0 ();
  xc_slice u_slice1 ();
  xc_slice u_slice2 ();
  xc_slice u_slice3 ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_settings0.u_sram  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_settings1.u_sram  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_settings2.u_sram  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_settings3.u_sram  ();
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_settings4.u_sram  ();
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_map.u_sram  ();
  sky130_fd_sc_hd__buf_1 u_buf (.A(clk), .X());
endmodule

module xc_settings_ram (
  input  logic        clk0,
  input  logic        select0_n,
  input  logic        write0_n,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  input  logic        clk1,
  input  logic        select1_n,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] unused_read_data0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk0),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (unused_read_data0),
    .clk1   (clk1),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule

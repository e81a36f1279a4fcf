`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:255];

  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [7:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [7:0] addr1_reg;

  integer byte_index;

  // fault injection
  // +sram_fault=NAME:BIT:ADDRESS:FROM:UNTIL[,...] inverts read data bit BIT of port 1 in an
  // instance whose path contains NAME, for reads of ADDRESS captured on rising edges FROM to
  // UNTIL - 1. Edges are counted on a clock of +period_ns that starts low at time 0, as the
  // testbench counts its cycles. Without the plusarg nothing is inverted.
  localparam FAULTS = 64;
  string fault_text;
  string fault_path;
  string fault_field [0:4];
  integer fault_total;
  integer fault_bit [0:FAULTS-1];
  integer fault_address [0:FAULTS-1];
  integer fault_from [0:FAULTS-1];
  integer fault_until [0:FAULTS-1];
  integer field_index;
  integer character;
  real fault_period;
  reg [31:0] fault_mask1;

  function automatic bit path_contains(input string name);
    for (int start = 0; start + name.len() <= fault_path.len(); start++) begin
      if (fault_path.substr(start, start + name.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic [31:0] fault_mask(input [7:0] address);
    integer edge_number;
    fault_mask = 32'b0;
    edge_number = $rtoi($realtime / fault_period + 0.75);
    for (int index = 0; index < fault_total; index++) begin
      if (address == fault_address[index][7:0] && edge_number >= fault_from[index] && edge_number < fault_until[index]) begin
        fault_mask[fault_bit[index]] = ~fault_mask[fault_bit[index]];
      end
    end
  endfunction

  initial begin
    fault_total = 0;
    fault_mask1 = 32'b0;
    fault_period = 12.86;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      void'($value$plusargs("period_ns=%f", fault_period));
      fault_path = $sformatf("%m");
      field_index = 0;
      for (int position = 0; position < 5; position++) begin
        fault_field[position] = "";
      end
      for (int position = 0; position <= fault_text.len(); position++) begin
        character = position < fault_text.len() ? 32'(fault_text.getc(position)) : ",";
        if (character == ":") begin
          field_index = field_index + 1;
        end else if (character == ",") begin
          if (field_index == 4 && path_contains(fault_field[0]) && fault_total < FAULTS) begin
            fault_bit[fault_total] = fault_field[1].atoi();
            fault_address[fault_total] = fault_field[2].atoi();
            fault_from[fault_total] = fault_field[3].atoi();
            fault_until[fault_total] = fault_field[4].atoi();
            fault_total = fault_total + 1;
          end
          field_index = 0;
          for (int clear_index = 0; clear_index < 5; clear_index++) begin
            fault_field[clear_index] = "";
          end
        end else if (field_index < 5) begin
          fault_field[field_index] = {fault_field[field_index], string'(8'(character))};
        end
      end
    end
  end

  // port 0
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #1 'x;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 mem[addr0_reg];
    end
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][8*byte_index +: 8] <= din0_reg[8*byte_index +: 8];
        end
      end
    end
  end

  // port 1
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    fault_mask1 <= fault_total == 0 ? 32'b0 : fault_mask(addr1);
    dout1 <= #1 'x;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 mem[addr1_reg] ^ fault_mask1;
    end
  end

endmodule

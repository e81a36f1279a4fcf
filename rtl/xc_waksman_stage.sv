module xc_waksman_stage #(
  parameter int STAGE = 1,
  parameter int WIDTH = 9
) (
  input  logic [32*WIDTH-1:0] lanes_in,
  input  logic [15:0]         elements,
  output logic [32*WIDTH-1:0] lanes_out
);

  localparam int LEVEL = (STAGE <= 5) ? STAGE : 10 - STAGE;
  localparam int BLOCK = 64 >> LEVEL;
  localparam int HALF = BLOCK / 2;

  genvar block, element;

  generate
    if (STAGE == 5) begin : g_middle
      for (element = 0; element < 16; element++) begin : g_element
        logic [WIDTH-1:0] upper;
        logic [WIDTH-1:0] lower;
        assign upper = lanes_in[(2*element)*WIDTH +: WIDTH];
        assign lower = lanes_in[(2*element+1)*WIDTH +: WIDTH];
        assign lanes_out[(2*element)*WIDTH +: WIDTH] = elements[element] ? lower : upper;
        assign lanes_out[(2*element+1)*WIDTH +: WIDTH] = elements[element] ? upper : lower;
      end
    end else if (STAGE < 5) begin : g_input_column
      for (block = 0; block < 32 / BLOCK; block++) begin : g_block
        for (element = 0; element < HALF; element++) begin : g_element
          logic [WIDTH-1:0] upper;
          logic [WIDTH-1:0] lower;
          logic crossed;
          assign upper = lanes_in[(block*BLOCK + 2*element)*WIDTH +: WIDTH];
          assign lower = lanes_in[(block*BLOCK + 2*element + 1)*WIDTH +: WIDTH];
          assign crossed = elements[block*HALF + element];
          assign lanes_out[(block*BLOCK + element)*WIDTH +: WIDTH] = crossed ? lower : upper;
          assign lanes_out[(block*BLOCK + HALF + element)*WIDTH +: WIDTH] = crossed ? upper : lower;
        end
      end
    end else begin : g_output_column
      for (block = 0; block < 32 / BLOCK; block++) begin : g_block
        for (element = 0; element < HALF; element++) begin : g_element
          logic [WIDTH-1:0] upper;
          logic [WIDTH-1:0] lower;
          logic crossed;
          assign upper = lanes_in[(block*BLOCK + element)*WIDTH +: WIDTH];
          assign lower = lanes_in[(block*BLOCK + HALF + element)*WIDTH +: WIDTH];
          // element 0 of each block is the fixed straight element of the Waksman network
          if (element == 0) begin : g_fixed
            assign crossed = 1'b0;
          end else begin : g_set
            assign crossed = elements[block*(HALF-1) + element - 1];
          end
          assign lanes_out[(block*BLOCK + 2*element)*WIDTH +: WIDTH] = crossed ? lower : upper;
          assign lanes_out[(block*BLOCK + 2*element + 1)*WIDTH +: WIDTH] = crossed ? upper : lower;
        end
      end
    end
  endgenerate

endmodule

// Signal delay of DEPTH core cycles
module cfr_delay_line #(
  parameter WIDTH = 64,
  parameter DEPTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] in_data,
  output wire [WIDTH-1:0] out_data
);

  reg  [WIDTH*DEPTH-1:0]     stages;
  wire [WIDTH*(DEPTH+1)-1:0] chain = {stages, in_data};

  always @(posedge clk)
    stages <= chain[WIDTH*DEPTH-1:0];

  assign out_data = stages[WIDTH*DEPTH-1 -: WIDTH];

endmodule

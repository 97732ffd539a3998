// cfr_multiplier cut out: each instance's outputs are free in every cycle
module cfr_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 5,
  parameter A_SIGNED = 0,
  parameter B_SIGNED = 0,
  parameter WIDTH = 21
) (
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);
  (* anyseq *) wire [WIDTH-1:0] free_sum;
  (* anyseq *) wire [WIDTH-1:0] free_carry;
  assign sum = free_sum;
  assign carry = free_carry;
endmodule

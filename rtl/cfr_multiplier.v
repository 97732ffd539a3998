// Carry-save multiplier: one row per bit of b, reduced to two words.
// A signed operand keeps its rows WIDTH bits wide without sign extension:
// every bit of negative weight in a row is inverted, and the constant that
// the inversions take away is added back as one more row. The product is
// sum + carry modulo 2^WIDTH.
module cfr_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 8,
  parameter A_SIGNED = 0,
  parameter B_SIGNED = 0,
  parameter WIDTH = 24
) (
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);

  // bits of a inverted in row r
  function [A_WIDTH-1:0] inverted;
    input integer row;
    reg [A_WIDTH-1:0] top;
    begin
      top = {1'b1, {(A_WIDTH-1){1'b0}}};
      if (B_SIGNED && row == B_WIDTH - 1)
        inverted = A_SIGNED ? ~top : {A_WIDTH{1'b1}};
      else
        inverted = A_SIGNED ? top : {A_WIDTH{1'b0}};
    end
  endfunction

  // each inverted bit x at weight w stands for (1 - x) w, so w is taken back
  function [WIDTH-1:0] correction;
    input integer rows;
    integer row;
    reg [WIDTH+A_WIDTH+B_WIDTH-1:0] total;
    begin
      total = 0;
      for (row = 0; row < rows; row = row + 1)
        total = total + ({{(WIDTH+B_WIDTH){1'b0}}, inverted(row)} << row);
      correction = ~total[WIDTH-1:0] + 1'b1;
    end
  endfunction

  localparam [WIDTH-1:0] CORRECTION = correction(B_WIDTH);

  wire [WIDTH*(B_WIDTH+1)-1:0] rows;

  genvar row;
  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
      localparam [A_WIDTH-1:0] INVERT = inverted(row);

      wire [A_WIDTH-1:0]       bits = (a & {A_WIDTH{b[row]}}) ^ INVERT;
      wire [WIDTH+A_WIDTH-1:0] placed = {{WIDTH{1'b0}}, bits} << row;

      assign rows[WIDTH*row +: WIDTH] = placed[WIDTH-1:0];
    end
  endgenerate

  assign rows[WIDTH*B_WIDTH +: WIDTH] = CORRECTION;

  cfr_csa_tree #(
    .WIDTH(WIDTH),
    .TERMS(B_WIDTH + 1)
  ) u_csa_tree (
    .terms(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule

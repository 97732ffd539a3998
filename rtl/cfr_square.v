// Carry-save square of an unsigned value.
// Bit r of the value adds ((value >> (r + 1)) * 4 + 1) << 2r, which counts
// each cross product once, so the tree has half the rows of a multiplier.
module cfr_square #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0]   value,
  output wire [2*WIDTH-1:0] sum,
  output wire [2*WIDTH-1:0] carry
);

  wire [2*WIDTH*WIDTH-1:0] rows;

  genvar row;
  generate
    for (row = 0; row < WIDTH; row = row + 1) begin : partial
      wire [WIDTH+1:0]   pattern = {value >> (row + 1), 2'b01};
      wire [4*WIDTH-1:0] placed = {{(3*WIDTH-2){1'b0}}, pattern & {(WIDTH+2){value[row]}}} << (2 * row);

      assign rows[2*WIDTH*row +: 2*WIDTH] = placed[2*WIDTH-1:0];
    end
  endgenerate

  cfr_csa_tree #(
    .WIDTH(2 * WIDTH),
    .TERMS(WIDTH)
  ) u_csa_tree (
    .terms(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule

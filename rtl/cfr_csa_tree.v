// Carry-save reduction of TERMS addends to a sum and a carry word
module cfr_csa_tree #(
  parameter WIDTH = 16,
  parameter TERMS = 3
) (
  input  wire [WIDTH*TERMS-1:0] terms,
  output wire [WIDTH-1:0]       sum,
  output wire [WIDTH-1:0]       carry
);

  // rows left after a number of 3:2 levels
  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer level_count;
    input integer rows;
    integer level;
    begin
      level_count = 0;
      for (level = 0; level < 32; level = level + 1)
        if (rows_after(rows, level) > 2 && rows_after(rows, level + 1) <= 2)
          level_count = level + 1;
    end
  endfunction

  localparam LEVELS = level_count(TERMS);

  genvar level;
  genvar group;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
      localparam ROWS = rows_after(TERMS, level);

      wire [WIDTH*ROWS-1:0] rows;

      if (level == 0) begin : inputs
        assign rows = terms;
      end else begin : adders
        localparam PREVIOUS = rows_after(TERMS, level - 1);
        localparam GROUPS = PREVIOUS / 3;
        localparam LEFT = PREVIOUS - 3 * GROUPS;

        wire [WIDTH*PREVIOUS-1:0] previous = reduce[level-1].rows;

        for (group = 0; group < GROUPS; group = group + 1) begin : full_adder
          wire [WIDTH-1:0] a = previous[WIDTH*(3*group) +: WIDTH];
          wire [WIDTH-1:0] b = previous[WIDTH*(3*group+1) +: WIDTH];
          wire [WIDTH-1:0] c = previous[WIDTH*(3*group+2) +: WIDTH];
          wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

          assign rows[WIDTH*(2*group) +: WIDTH] = a ^ b ^ c;
          assign rows[WIDTH*(2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
        end

        if (LEFT > 0) begin : pass
          assign rows[WIDTH*2*GROUPS +: WIDTH*LEFT] = previous[WIDTH*3*GROUPS +: WIDTH*LEFT];
        end
      end
    end
  endgenerate

  // one or two rows remain
  localparam FINAL = rows_after(TERMS, LEVELS);

  generate
    if (FINAL == 2) begin : two_rows
      assign sum = reduce[LEVELS].rows[WIDTH-1:0];
      assign carry = reduce[LEVELS].rows[2*WIDTH-1:WIDTH];
    end else begin : one_row
      assign sum = reduce[LEVELS].rows[WIDTH-1:0];
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule

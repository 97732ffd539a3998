// Normalised reciprocal square root table, filled at elaboration
module cfr_rsq_table (
  input  wire [8:0]  index,
  output wire [15:0] value
);

  // Entry i is sqrt(2^38 / (2i + 1)) rounded to nearest, limited to 65535.
  // We take the floored root of 2^40 / (2i + 1) and halve it with rounding,
  // which gives the same value without fractions.
  function [16*512-1:0] table_contents;
    input integer entries;
    integer entry;
    integer bit_index;
    reg [63:0] quotient;
    reg [63:0] root;
    reg [63:0] candidate;
    reg [63:0] rounded;
    begin
      table_contents = {16*512{1'b0}};
      for (entry = 0; entry < entries; entry = entry + 1) begin
        quotient = (64'd1 << 40) / (2 * entry + 1);
        root = 64'd0;
        for (bit_index = 20; bit_index >= 0; bit_index = bit_index - 1) begin
          candidate = root | (64'd1 << bit_index);
          if (candidate * candidate <= quotient)
            root = candidate;
        end
        rounded = (root + 64'd1) >> 1;
        if (rounded > 64'd65535)
          rounded = 64'd65535;
        table_contents[16*entry +: 16] = rounded[15:0];
      end
    end
  endfunction

  localparam [16*512-1:0] CONTENTS = table_contents(512);

  assign value = CONTENTS[16*index +: 16];

endmodule

// Original final clip (u_a) and one mutant (u_b) on the same inputs, each from its own
// arbitrary start. Every output must agree once the three pipeline stages have filled.
module clip_harness #(parameter MUTANT = 2) (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire [63:0] in_data,
  input  wire [31:0] gain,
  input  wire [1:0]  clip,
  input  wire        word_valid
);

  wire [63:0] data_a, data_b;
  wire        valid_a, valid_b, sat_a, sat_b;
  wire [1:0]  count_a, count_b;

  clip_orig u_a (.coreclk(coreclk), .rst_n(rst_n), .in_data(in_data), .gain(gain), .clip(clip),
    .word_valid(word_valid), .out_data(data_a), .out_valid(valid_a), .out_sat(sat_a), .out_clip_count(count_a));

  generate
    if (MUTANT == 2) begin : m
      clip_m2 u_b (.coreclk(coreclk), .rst_n(rst_n), .in_data(in_data), .gain(gain), .clip(clip),
        .word_valid(word_valid), .out_data(data_b), .out_valid(valid_b), .out_sat(sat_b), .out_clip_count(count_b));
    end else begin : m
      clip_bad u_b (.coreclk(coreclk), .rst_n(rst_n), .in_data(in_data), .gain(gain), .clip(clip),
        .word_valid(word_valid), .out_data(data_b), .out_valid(valid_b), .out_sat(sat_b), .out_clip_count(count_b));
    end
  endgenerate

  reg [1:0] filled = 2'd0;

  always @(posedge coreclk)
    if (filled != 2'd3) filled <= filled + 2'd1;

  always @(*) begin
    if (filled == 2'd3) begin
      assert (data_a == data_b);
      assert (valid_a == valid_b && sat_a == sat_b && count_a == count_b);
    end
  end

endmodule

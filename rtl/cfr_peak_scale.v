// Complex scale to threshold, c = x (1 - T/|x|), for the lane that can hold
// the pair's peak. Both lanes get their normalising shift and reciprocal
// square root look-up (c3), which is when detection knows whether lane 0 is a
// peak. From there on only that lane goes through P = T R, the gain g and
// c = x g, so nothing waits for the flag at c4. The second half of x g is left
// combinational and lands in the scale register of the allocated generator
// (c8).
module cfr_peak_scale (
  input  wire        clk,
  input  wire [63:0] in_data,
  input  wire [63:0] magnitude,
  input  wire [14:0] threshold,
  input  wire        scale_lane,
  input  wire [63:0] delayed_data,
  output wire [15:0] scale_i,
  output wire [15:0] scale_q
);

  // leading zeros of the one's-complement magnitude, at most 14
  function [3:0] normalise_shift;
    input [14:0] value;
    integer position;
    begin
      normalise_shift = 4'd14;
      for (position = 0; position < 15; position = position + 1)
        if (value[position])
          normalise_shift = 4'd14 - position[3:0];
    end
  endfunction

  wire [7:0]  shift_both;
  wire [31:0] root_both;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lane_root
      wire [15:0] sample_i = in_data[32*lane+15 : 32*lane];
      wire [15:0] sample_q = in_data[32*lane+31 : 32*lane+16];
      wire [14:0] magnitude_i = sample_i[15] ? ~sample_i[14:0] : sample_i[14:0];
      wire [14:0] magnitude_q = sample_q[15] ? ~sample_q[14:0] : sample_q[14:0];

      // normalising shift (c1)
      reg [3:0] shift_c1;
      reg [3:0] shift_c2;
      reg [3:0] shift_c3;

      always @(posedge clk) begin
        shift_c1 <= normalise_shift(magnitude_i | magnitude_q);
        shift_c2 <= shift_c1;
        shift_c3 <= shift_c2;
      end

      // table index and look-up (c3)
      wire [31:0] normalised = magnitude[32*lane+31 : 32*lane] << {shift_c2, 1'b0};
      wire [15:0] root;
      reg  [15:0] root_c3;

      cfr_rsq_table u_rsq_table (
        .index(normalised[31:23]),
        .value(root)
      );

      always @(posedge clk)
        root_c3 <= root;

      assign shift_both[4*lane+3 : 4*lane] = shift_c3;
      assign root_both[16*lane+15 : 16*lane] = root_c3;
    end
  endgenerate

  // lane choice, carried to the sample select (c5)
  reg scale_lane_c4;
  reg scale_lane_c5;

  always @(posedge clk) begin
    scale_lane_c4 <= scale_lane;
    scale_lane_c5 <= scale_lane_c4;
  end

  wire [15:0] selected_root = scale_lane ? root_both[31:16] : root_both[15:0];
  wire [3:0]  selected_shift = scale_lane ? shift_both[7:4] : shift_both[3:0];

  // P = T R, halves of R (c4) then their sum (c5)
  wire [22:0] high_sum;
  wire [22:0] high_carry;
  wire [22:0] low_sum;
  wire [22:0] low_carry;

  cfr_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(8),
    .WIDTH(23)
  ) u_root_high (
    .a(threshold),
    .b(selected_root[15:8]),
    .sum(high_sum),
    .carry(high_carry)
  );

  cfr_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(8),
    .WIDTH(23)
  ) u_root_low (
    .a(threshold),
    .b(selected_root[7:0]),
    .sum(low_sum),
    .carry(low_carry)
  );

  reg [22:0] product_high;
  reg [22:0] product_low;
  reg [30:0] product;
  reg [3:0]  shift_c4;
  reg [3:0]  shift_c5;

  always @(posedge clk) begin
    product_high <= high_sum + high_carry;
    product_low <= low_sum + low_carry;
    shift_c4 <= selected_shift;
    product <= {product_high, 8'd0} + {8'd0, product_low};
    shift_c5 <= shift_c4;
  end

  // ratio = (P << s) >> 14, g = 65535 - ratio or 0 (c6)
  wire [44:0] ratio_shifted = {14'd0, product} << shift_c5;
  wire [30:0] ratio = ratio_shifted[44:14];
  reg  [15:0] gain;

  always @(posedge clk)
    gain <= (ratio >= 31'd65535) ? 16'd0 : ~ratio[15:0];

  // sample of the chosen lane (c6)
  reg [31:0] selected_data;

  always @(posedge clk)
    selected_data <= scale_lane_c5 ? delayed_data[63:32] : delayed_data[31:0];

  // x times g, halves of g (c7)
  wire [95:0] gain_products;

  genvar term;
  generate
    for (term = 0; term < 4; term = term + 1) begin : gain_product
      // term 2k + h is component k (I, Q) times half h (low, high) of g
      wire [23:0] partial_sum;
      wire [23:0] partial_carry;
      reg  [23:0] gain_term;

      cfr_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(8),
        .A_SIGNED(1),
        .WIDTH(24)
      ) u_multiplier (
        .a(selected_data[16*(term/2) +: 16]),
        .b(gain[8*(term%2) +: 8]),
        .sum(partial_sum),
        .carry(partial_carry)
      );

      always @(posedge clk)
        gain_term <= partial_sum + partial_carry;

      assign gain_products[24*term +: 24] = gain_term;
    end
  endgenerate

  wire [23:0] product_i_low = gain_products[23:0];
  wire [23:0] product_i_high = gain_products[47:24];
  wire [23:0] product_q_low = gain_products[71:48];
  wire [23:0] product_q_high = gain_products[95:72];

  // (x g) >> 16, registered by the generator
  wire [31:0] sum_i = {product_i_high, 8'd0} + {{8{product_i_low[23]}}, product_i_low};
  wire [31:0] sum_q = {product_q_high, 8'd0} + {{8{product_q_low[23]}}, product_q_low};

  assign scale_i = sum_i[31:16];
  assign scale_q = sum_q[31:16];

endmodule

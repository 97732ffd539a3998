// Squared magnitude of both lanes and the local-peak flag.
// We square the one's-complement magnitude a of each component and add
// 2a + 1 for a negative one, so that no negation is needed. The squares and
// cross products of the byte halves of a (c1) sum to m in one five-term add
// (c2). The lane 0 compares and the first half of the lane 1 compare are made
// at c3, and the lane 1 compare against the next pair's lane 0 completes the
// flag at c4. Scale can take its lane from c3 on, because a pair whose lane 0
// is not a peak can only have a peak on lane 1.
module cfr_peak_detect (
  input  wire        clk,
  input  wire [63:0] in_data,
  input  wire [14:0] threshold,
  output wire [63:0] magnitude,
  output wire        scale_lane,
  output reg         peak_valid,
  output reg         peak_lane
);

  // partial squares (c1) and magnitudes (c2), one lane each
  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lane_square
      wire [15:0] sample_i = in_data[32*lane+15 : 32*lane];
      wire [15:0] sample_q = in_data[32*lane+31 : 32*lane+16];
      wire [14:0] magnitude_i = sample_i[15] ? ~sample_i[14:0] : sample_i[14:0];
      wire [14:0] magnitude_q = sample_q[15] ? ~sample_q[14:0] : sample_q[14:0];

      // squares of the byte halves
      wire [13:0] i_high_sum;
      wire [13:0] i_high_carry;
      wire [15:0] i_low_sum;
      wire [15:0] i_low_carry;
      wire [13:0] q_high_sum;
      wire [13:0] q_high_carry;
      wire [15:0] q_low_sum;
      wire [15:0] q_low_carry;

      cfr_square #(
        .WIDTH(7)
      ) u_i_high_square (
        .value(magnitude_i[14:8]),
        .sum(i_high_sum),
        .carry(i_high_carry)
      );

      cfr_square #(
        .WIDTH(8)
      ) u_i_low_square (
        .value(magnitude_i[7:0]),
        .sum(i_low_sum),
        .carry(i_low_carry)
      );

      cfr_square #(
        .WIDTH(7)
      ) u_q_high_square (
        .value(magnitude_q[14:8]),
        .sum(q_high_sum),
        .carry(q_high_carry)
      );

      cfr_square #(
        .WIDTH(8)
      ) u_q_low_square (
        .value(magnitude_q[7:0]),
        .sum(q_low_sum),
        .carry(q_low_carry)
      );

      // cross products
      wire [14:0] i_cross_sum;
      wire [14:0] i_cross_carry;
      wire [14:0] q_cross_sum;
      wire [14:0] q_cross_carry;

      cfr_multiplier #(
        .A_WIDTH(8),
        .B_WIDTH(7),
        .WIDTH(15)
      ) u_i_cross (
        .a(magnitude_i[7:0]),
        .b(magnitude_i[14:8]),
        .sum(i_cross_sum),
        .carry(i_cross_carry)
      );

      cfr_multiplier #(
        .A_WIDTH(8),
        .B_WIDTH(7),
        .WIDTH(15)
      ) u_q_cross (
        .a(magnitude_q[7:0]),
        .b(magnitude_q[14:8]),
        .sum(q_cross_sum),
        .carry(q_cross_carry)
      );

      reg [13:0] i_high_square;
      reg [15:0] i_low_square;
      reg [13:0] q_high_square;
      reg [15:0] q_low_square;
      reg [14:0] i_cross;
      reg [14:0] q_cross;
      reg [16:0] correction;

      always @(posedge clk) begin
        i_high_square <= i_high_sum + i_high_carry;
        i_low_square <= i_low_sum + i_low_carry;
        q_high_square <= q_high_sum + q_high_carry;
        q_low_square <= q_low_sum + q_low_carry;
        i_cross <= i_cross_sum + i_cross_carry;
        q_cross <= q_cross_sum + q_cross_carry;
        correction <= ({1'b0, magnitude_i, 1'b1} & {17{sample_i[15]}}) + ({1'b0, magnitude_q, 1'b1} & {17{sample_q[15]}});
      end

      // a^2 = high^2 * 2^16 + low^2 + high * low * 2^9, five terms in all
      wire [31:0] square_tree_sum;
      wire [31:0] square_tree_carry;
      reg  [31:0] square_sum;

      cfr_csa_tree #(
        .WIDTH(32),
        .TERMS(5)
      ) u_square_tree (
        .terms({2'd0, i_high_square, i_low_square, 2'd0, q_high_square, q_low_square, 8'd0, i_cross, 9'd0, 8'd0, q_cross, 9'd0, 15'd0, correction}),
        .sum(square_tree_sum),
        .carry(square_tree_carry)
      );

      always @(posedge clk)
        square_sum <= square_tree_sum + square_tree_carry;

      assign magnitude[32*lane+31 : 32*lane] = square_sum;
    end
  endgenerate

  wire [31:0] magnitude0 = magnitude[31:0];
  wire [31:0] magnitude1 = magnitude[63:32];

  // threshold square, two stages
  wire [13:0] threshold_high_sum;
  wire [13:0] threshold_high_carry;
  wire [15:0] threshold_low_sum;
  wire [15:0] threshold_low_carry;
  wire [14:0] threshold_cross_sum;
  wire [14:0] threshold_cross_carry;

  cfr_square #(
    .WIDTH(7)
  ) u_threshold_high_square (
    .value(threshold[14:8]),
    .sum(threshold_high_sum),
    .carry(threshold_high_carry)
  );

  cfr_square #(
    .WIDTH(8)
  ) u_threshold_low_square (
    .value(threshold[7:0]),
    .sum(threshold_low_sum),
    .carry(threshold_low_carry)
  );

  cfr_multiplier #(
    .A_WIDTH(8),
    .B_WIDTH(7),
    .WIDTH(15)
  ) u_threshold_cross (
    .a(threshold[7:0]),
    .b(threshold[14:8]),
    .sum(threshold_cross_sum),
    .carry(threshold_cross_carry)
  );

  reg [13:0] threshold_high_square;
  reg [15:0] threshold_low_square;
  reg [14:0] threshold_cross;
  reg [29:0] threshold_square;

  always @(posedge clk) begin
    threshold_high_square <= threshold_high_sum + threshold_high_carry;
    threshold_low_square <= threshold_low_sum + threshold_low_carry;
    threshold_cross <= threshold_cross_sum + threshold_cross_carry;
    threshold_square <= {threshold_high_square, threshold_low_square} + {6'd0, threshold_cross, 9'd0};
  end

  // neighbour compares (c3)
  reg [31:0] previous_magnitude1;
  reg        lane0_peak;
  reg        lane1_candidate;

  always @(posedge clk) begin
    previous_magnitude1 <= magnitude1;
    lane0_peak <= (magnitude0 > threshold_square) && (magnitude0 > previous_magnitude1) && (magnitude0 >= magnitude1);
    lane1_candidate <= (magnitude1 > threshold_square) && (magnitude1 > magnitude0);
  end

  assign scale_lane = !lane0_peak;

  // peak flag (c4), lane 1 needs the next pair's lane 0
  always @(posedge clk) begin
    peak_valid <= lane0_peak || (lane1_candidate && (previous_magnitude1 >= magnitude0));
    peak_lane <= lane1_candidate && (previous_magnitude1 >= magnitude0);
  end

endmodule

// Inter-sample peak prediction for 2x interpolation
//
// Each sample gets an upper bound e of its magnitude from three chords, and
// every mid-sample that the half-band filter makes gets the window sum U of the
// four bounds around it. A sample takes the largest window it belongs to, M,
// and is clipped when M exceeds 16 L, with a gain G of at most 16 L / M from a
// reciprocal table. Gain, clip flags and data leave at c10, counted from the
// input register of stage 2 (c0).
module cfr_isp_predict (
  input  wire        coreclk,
  input  wire [63:0] in_data,
  input  wire [15:0] clip_limit,
  output wire [63:0] out_data,
  output wire [31:0] gain,
  output wire [1:0]  clip
);

  // reciprocal table RC
  function [15:0] reciprocal;
    input integer index;
    integer quotient;
    begin
      quotient = (1 << 24) / (257 + index);
      reciprocal = quotient[15:0];
    end
  endfunction

  // leading zeros in 21 bits
  function [4:0] leading_zeros;
    input [20:0] value;
    integer i;
    begin
      leading_zeros = 5'd21;
      for (i = 0; i < 21; i = i + 1) begin
        if (value[i]) begin
          leading_zeros = 5'd20 - i[4:0];
        end
      end
    end
  endfunction

  function [19:0] max2;
    input [19:0] a;
    input [19:0] b;
    begin
      max2 = (a >= b) ? a : b;
    end
  endfunction

  // The three compares run side by side and pick the winner, so the stage
  // holds one compare in depth rather than two.
  function [19:0] max3;
    input [19:0] a;
    input [19:0] b;
    input [19:0] c;
    reg a_over_b;
    reg a_over_c;
    reg b_over_c;
    begin
      a_over_b = a >= b;
      a_over_c = a >= c;
      b_over_c = b >= c;
      if (a_over_b && a_over_c) begin
        max3 = a;
      end else if (!a_over_b && b_over_c) begin
        max3 = b;
      end else begin
        max3 = c;
      end
    end
  endfunction

  wire [15:0]  reciprocal_table [0:255];

  genvar t;
  generate
    for (t = 0; t < 256; t = t + 1) begin : g_reciprocal
      localparam [15:0] ENTRY = reciprocal(t);
      assign reciprocal_table[t] = ENTRY;
    end
  endgenerate

  // data delay to c10
  reg [639:0] data_delay;

  always @(posedge coreclk) begin
    data_delay <= {data_delay[575:0], in_data};
  end

  assign out_data = data_delay[639:576];

  // c1 and c2: magnitude bound e of each sample
  wire [31:0] bound_2;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_bound
      wire [15:0] sample_i = in_data[32*s +: 16];
      wire [15:0] sample_q = in_data[32*s+16 +: 16];
      wire [14:0] mag_i = sample_i[15] ? ~sample_i[14:0] : sample_i[14:0];
      wire [14:0] mag_q = sample_q[15] ? ~sample_q[14:0] : sample_q[14:0];

      // Chords as shifts and adds: 121 = 128 - 8 + 1, 45 = 32 + 8 + 4 + 1,
      // 106 = 64 + 32 + 8 + 2 and 76 = 64 + 8 + 4. The bound's offset of 4 goes
      // in as 512 ahead of the shift by 7, which gives the same e and keeps the
      // increment out of the compare stage.
      wire [22:0] i_wide = {8'd0, mag_i};
      wire [22:0] q_wide = {8'd0, mag_q};

      wire [22:0] iq_0 = (i_wide << 7) + (q_wide << 4) + 23'd512;
      wire [22:0] iq_1 = (i_wide << 7) - (i_wide << 3) + i_wide + (q_wide << 5) + (q_wide << 3) + (q_wide << 2) + q_wide + 23'd512;
      wire [22:0] iq_2 = (i_wide << 6) + (i_wide << 5) + (i_wide << 3) + (i_wide << 1) + (q_wide << 6) + (q_wide << 3) + (q_wide << 2) + 23'd512;
      wire [22:0] qi_0 = (q_wide << 7) + (i_wide << 4) + 23'd512;
      wire [22:0] qi_1 = (q_wide << 7) - (q_wide << 3) + q_wide + (i_wide << 5) + (i_wide << 3) + (i_wide << 2) + i_wide + 23'd512;
      wire [22:0] qi_2 = (q_wide << 6) + (q_wide << 5) + (q_wide << 3) + (q_wide << 1) + (i_wide << 6) + (i_wide << 3) + (i_wide << 2) + 23'd512;

      reg [15:0] chord_iq_0;
      reg [15:0] chord_iq_1;
      reg [15:0] chord_iq_2;
      reg [15:0] chord_qi_0;
      reg [15:0] chord_qi_1;
      reg [15:0] chord_qi_2;
      reg        i_major;

      always @(posedge coreclk) begin
        chord_iq_0 <= iq_0[22:7];
        chord_iq_1 <= iq_1[22:7];
        chord_iq_2 <= iq_2[22:7];
        chord_qi_0 <= qi_0[22:7];
        chord_qi_1 <= qi_1[22:7];
        chord_qi_2 <= qi_2[22:7];
        i_major <= mag_i >= mag_q;
      end

      // Each chord has its larger coefficient on hi, so the ordering with
      // the larger magnitude first gives the larger value of every chord.
      wire [15:0] chord_0 = i_major ? chord_iq_0 : chord_qi_0;
      wire [15:0] chord_1 = i_major ? chord_iq_1 : chord_qi_1;
      wire [15:0] chord_2 = i_major ? chord_iq_2 : chord_qi_2;
      wire [19:0] chord_max = max3({4'd0, chord_0}, {4'd0, chord_1}, {4'd0, chord_2});

      reg [15:0] bound;

      always @(posedge coreclk) begin
        bound <= chord_max[15:0];
      end

      assign bound_2[16*s +: 16] = bound;
    end
  endgenerate

  // c3 and c4: bounds of the previous pairs, window sums of the pair's own
  // mid-sample and of the one across to the next pair
  reg [31:0] bound_3;
  reg [31:0] bound_4;

  always @(posedge coreclk) begin
    bound_3 <= bound_2;
    bound_4 <= bound_3;
  end

  wire [19:0] bound_next_0 = {4'd0, bound_2[15:0]};
  wire [19:0] bound_next_1 = {4'd0, bound_2[31:16]};
  wire [19:0] bound_0 = {4'd0, bound_3[15:0]};
  wire [19:0] bound_1 = {4'd0, bound_3[31:16]};
  wire [19:0] bound_previous_1 = {4'd0, bound_4[31:16]};

  wire [19:0] window_inner = 20'd9 * (bound_0 + bound_1) + bound_previous_1 + bound_next_0;
  wire [19:0] window_across = 20'd9 * (bound_1 + bound_next_0) + bound_0 + bound_next_1;

  reg [19:0] window_inner_4;
  reg [19:0] window_across_4;
  reg [19:0] window_inner_5;
  reg [19:0] window_across_5;

  always @(posedge coreclk) begin
    window_inner_4 <= window_inner;
    window_across_4 <= window_across;
    window_inner_5 <= window_inner_4;
    window_across_5 <= window_across_4;
  end

  // c5: partial maxima over the windows around each sample
  wire [19:0] own_0 = {bound_4[15:0], 4'd0};
  wire [19:0] own_1 = {bound_4[31:16], 4'd0};

  reg [19:0] before_0;
  reg [19:0] pair_windows;
  reg [19:0] before_1;

  always @(posedge coreclk) begin
    before_0 <= max3(window_inner_5, window_across_5, own_0);
    pair_windows <= max2(window_inner_4, window_across_4);
    before_1 <= max2(window_across_5, own_1);
  end

  // c6: largest window M and its leading zeros z. The leading zeros follow
  // the same compares, so the next stage only shifts and looks up.
  wire [19:0] next_window = window_inner_4;

  wire [4:0] zeros_before_0 = leading_zeros({1'b0, before_0});
  wire [4:0] zeros_pair = leading_zeros({1'b0, pair_windows});
  wire [4:0] zeros_before_1 = leading_zeros({1'b0, before_1});
  wire [4:0] zeros_next = leading_zeros({1'b0, next_window});

  wire before_0_over_pair = before_0 >= pair_windows;
  wire before_1_over_pair = before_1 >= pair_windows;
  wire before_1_over_next = before_1 >= next_window;
  wire pair_over_next = pair_windows >= next_window;

  reg [19:0] largest_0;
  reg [19:0] largest_1;
  reg [4:0]  zeros_0;
  reg [4:0]  zeros_1;

  always @(posedge coreclk) begin
    if (before_0_over_pair) begin
      largest_0 <= before_0;
      zeros_0 <= zeros_before_0;
    end else begin
      largest_0 <= pair_windows;
      zeros_0 <= zeros_pair;
    end

    if (before_1_over_pair && before_1_over_next) begin
      largest_1 <= before_1;
      zeros_1 <= zeros_before_1;
    end else if (!before_1_over_pair && pair_over_next) begin
      largest_1 <= pair_windows;
      zeros_1 <= zeros_pair;
    end else begin
      largest_1 <= next_window;
      zeros_1 <= zeros_next;
    end
  end

  // c7 to c10: clip decision, L RC in two stages, gain G
  wire [39:0] largest_6 = {largest_1, largest_0};
  wire [9:0]  zeros_6 = {zeros_1, zeros_0};

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_gain
      wire [19:0] largest = largest_6[20*s +: 20];
      wire [4:0]  zeros = zeros_6[5*s +: 5];
      wire [20:0] normalised = {1'b0, largest} << zeros;
      wire [7:0]  index = normalised[19:12];

      reg [15:0] table_7;
      reg [4:0]  zeros_7;
      reg        clip_7;

      always @(posedge coreclk) begin
        table_7 <= reciprocal_table[index];
        zeros_7 <= zeros;
        clip_7 <= largest > {clip_limit, 4'd0};
      end

      reg [23:0] product_low;
      reg [23:0] product_high;
      reg [4:0]  zeros_8;
      reg        clip_8;

      always @(posedge coreclk) begin
        product_low <= clip_limit * table_7[7:0];
        product_high <= clip_limit * table_7[15:8];
        zeros_8 <= zeros_7;
        clip_8 <= clip_7;
      end

      reg [31:0] scaled_limit;
      reg [4:0]  zeros_9;
      reg        clip_9;

      always @(posedge coreclk) begin
        scaled_limit <= {product_high, 8'd0} + {8'd0, product_low};
        zeros_9 <= zeros_8;
        clip_9 <= clip_8;
      end

      // G stays below 2^16 whenever the sample is clipped
      wire [52:0] shifted = {21'd0, scaled_limit} << zeros_9;

      reg [15:0] gain_10;
      reg        clip_10;

      always @(posedge coreclk) begin
        gain_10 <= shifted[31:16];
        clip_10 <= clip_9;
      end

      assign gain[16*s +: 16] = gain_10;
      assign clip[s] = clip_10;
    end
  endgenerate

endmodule

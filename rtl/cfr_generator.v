// One pulse generator with its own clock gate.
// An allocation (c4) sets the busy bit and the first SRAM address (c5), and
// the generator then reads one word per cycle for 16 cycles and stays busy
// for 17. Word j returns through the SRAM and the top's register into our
// input register at c8+j, where its parity is checked and its two taps are
// multiplied by the complex scale latched at c8, so that the products are
// ready at c10+j. A lane 1 peak pairs the previous word's odd tap with the
// current even tap, which takes the 17th slot.
module cfr_generator (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        grant,
  input  wire        peak_lane,
  input  wire [1:0]  shape,
  input  wire [15:0] scale_i,
  input  wire [15:0] scale_q,
  output reg         busy,
  output wire        active,
  output reg         pm_read,
  output reg  [5:0]  pm_addr,
  input  wire [20:0] pm_data,
  output wire        parity_bad,
  output wire [67:0] pulse_data
);

  // clock gate
  // The gate is also open in reset, so that the synchronous reset reaches
  // the busy bit and the valid bits behind it.
  wire gated_clk;
  wire clock_enable = !rst_n || grant || active;

  cfr_clock_gate u_clock_gate (
    .clk(coreclk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // busy bit and SRAM address (c5 + j)
  reg [4:0] slot;
  reg       lane;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 5'd0;
      lane <= 1'b0;
      pm_read <= 1'b0;
      pm_addr <= 6'd0;
    end else if (grant) begin
      busy <= 1'b1;
      slot <= 5'd0;
      lane <= peak_lane;
      pm_read <= 1'b1;
      pm_addr <= {shape, 4'd0};
    end else if (busy) begin
      busy <= (slot != 5'd16);
      slot <= slot + 5'd1;
      pm_read <= (slot < 5'd15);
      if (slot < 5'd15)
        pm_addr[3:0] <= slot[3:0] + 4'd1;
    end
  end

  // slot flags, delayed to the input register (c8 + j)
  reg [2:0] slot_valid;
  reg [2:0] slot_extra;
  reg [2:0] slot_lane;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_valid <= 3'd0;
      slot_extra <= 3'd0;
      slot_lane <= 3'd0;
    end else begin
      slot_valid <= {slot_valid[1:0], busy};
      slot_extra <= {slot_extra[1:0], busy && (slot == 5'd16)};
      slot_lane <= {slot_lane[1:0], lane};
    end
  end

  wire word_valid = slot_valid[2];
  wire word_extra = slot_extra[2];
  wire word_lane = slot_lane[2];

  // scale, latched for the whole pulse (c8)
  reg [15:0] held_scale_i;
  reg [15:0] held_scale_q;

  always @(posedge gated_clk) begin
    if (busy && (slot == 5'd2)) begin
      held_scale_i <= scale_i;
      held_scale_q <= scale_q;
    end
  end

  // pulse word input register (c8)
  reg [20:0] word;

  always @(posedge gated_clk)
    word <= pm_data;

  // parity check
  // A bad word is not zeroed here but flagged, and its products are zeroed
  // at c10, to keep the parity tree out of the multiplier's first stage.
  wire word_bad = ^word;
  wire word_zero = !word_valid || word_extra || word_bad;

  assign parity_bad = word_valid && !word_extra && word_bad;

  reg zero_c9;
  reg valid_c9;
  reg lane_c9;
  reg valid_c10;
  reg lane_c10;

  always @(posedge gated_clk)
    zero_c9 <= word_zero;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_c9 <= 1'b0;
      lane_c9 <= 1'b0;
      valid_c10 <= 1'b0;
      lane_c10 <= 1'b0;
    end else begin
      valid_c9 <= word_valid;
      lane_c9 <= word_lane;
      valid_c10 <= valid_c9;
      lane_c10 <= lane_c9;
    end
  end

  assign active = busy || (|slot_valid) || valid_c9 || valid_c10;

  // tap times scale, d = (h c) >> 9
  // Term 2t + k is tap t of the word (even, odd) and component k (I, Q).
  // The tap is split into its signed upper and unsigned lower five bits (c9),
  // summed at c10.
  wire [31:0] scales = {held_scale_q, held_scale_i};
  wire [67:0] tap_results;

  genvar term;
  generate
    for (term = 0; term < 4; term = term + 1) begin : tap_product
      wire [9:0]  tap = word[10*(term/2) +: 10];
      wire [15:0] scale = scales[16*(term%2) +: 16];
      wire [20:0] high_sum;
      wire [20:0] high_carry;
      wire [20:0] low_sum;
      wire [20:0] low_carry;

      cfr_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(5),
        .A_SIGNED(1),
        .B_SIGNED(1),
        .WIDTH(21)
      ) u_high (
        .a(scale),
        .b(tap[9:5]),
        .sum(high_sum),
        .carry(high_carry)
      );

      cfr_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(5),
        .A_SIGNED(1),
        .WIDTH(21)
      ) u_low (
        .a(scale),
        .b(tap[4:0]),
        .sum(low_sum),
        .carry(low_carry)
      );

      reg [20:0] product_high;
      reg [20:0] product_low;
      reg [16:0] result;

      always @(posedge gated_clk) begin
        product_high <= high_sum + high_carry;
        product_low <= low_sum + low_carry;
      end

      wire [25:0] sum = {product_high, 5'd0} + {{5{product_low[20]}}, product_low};

      always @(posedge gated_clk)
        result <= zero_c9 ? 17'd0 : sum[25:9];

      assign tap_results[17*term +: 17] = result;
    end
  endgenerate

  // lane pairing
  // A lane 1 pulse puts the previous word's odd tap on lane 0 and the even
  // tap on lane 1. We pair the products rather than the taps, so that the
  // select stays out of the multiplier, and the previous odd products are
  // held one cycle for it. In a pulse's first slot they are zero, because
  // the slot before it is idle or the 17th slot of the previous pulse, and
  // neither carries a word.
  wire [33:0] even_results = tap_results[33:0];
  wire [33:0] odd_results = tap_results[67:34];
  reg  [33:0] previous_odd_results;

  always @(posedge gated_clk)
    previous_odd_results <= odd_results;

  assign pulse_data[33:0] = lane_c10 ? previous_odd_results : even_results;
  assign pulse_data[67:34] = lane_c10 ? even_results : odd_results;

endmodule

// Final clip: gain multiply rounded toward zero, output register, clip flags
module cfr_final_clip (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire [63:0] in_data,
  input  wire [31:0] gain,
  input  wire [1:0]  clip,
  input  wire        word_valid,
  output reg  [63:0] out_data,
  output reg         out_valid,
  output reg         out_sat,
  output reg  [1:0]  out_clip_count
);

  reg [63:0] data_11;
  reg [63:0] data_12;
  reg [1:0]  clip_11;
  reg [1:0]  clip_12;

  always @(posedge coreclk) begin
    data_11 <= in_data;
    data_12 <= data_11;
    clip_11 <= clip;
    clip_12 <= clip_11;
  end

  // c11 and c12: s G in two halves of G, then the sum
  wire [63:0] clipped_12;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_component
      wire signed [15:0] value = in_data[16*c +: 16];
      wire        [15:0] component_gain = gain[16*(c/2) +: 16];

      // 65535 for a negative value makes the shift by 16 round toward zero
      wire signed [24:0] rounding = value[15] ? 25'sd65535 : 25'sd0;
      wire signed [8:0]  gain_low = {1'b0, component_gain[7:0]};
      wire signed [8:0]  gain_high = {1'b0, component_gain[15:8]};
      wire signed [24:0] part_low = value * gain_low + rounding;
      wire signed [23:0] part_high = value * gain_high;

      reg signed [24:0] part_low_11;
      reg signed [23:0] part_high_11;

      always @(posedge coreclk) begin
        part_low_11 <= part_low;
        part_high_11 <= part_high;
      end

      wire signed [32:0] sum = {part_high_11[23], part_high_11, 8'd0} + {{8{part_low_11[24]}}, part_low_11};

      reg [15:0] result_12;

      always @(posedge coreclk) begin
        result_12 <= sum[31:16];
      end

      assign clipped_12[16*c +: 16] = clip_12[c/2] ? result_12 : data_12[16*c +: 16];
    end
  endgenerate

  // c13: output register
  always @(posedge coreclk) begin
    out_data <= clipped_12;
  end

  always @(posedge coreclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sat <= 1'b0;
      out_clip_count <= 2'd0;
    end else begin
      out_valid <= word_valid;
      out_sat <= word_valid && (clip_12[0] || clip_12[1]);
      out_clip_count <= {2{word_valid}} & ({1'b0, clip_12[0]} + {1'b0, clip_12[1]});
    end
  end

endmodule

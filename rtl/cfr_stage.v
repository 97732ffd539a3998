// One peak-cancellation stage.
// Detection flags a local peak above the threshold at c4, scale computes
// c = x (1 - T/|x|) for the lane that can hold the peak by c8, and the lowest free generator
// injects the scaled 32-tap pulse, whose first tap meets the delayed signal in
// the overlap-add register at c11. The signal itself takes 19 cycles from
// in_data to out_data. Detection, scale and allocation share one clock gate,
// open while the stage is enabled or any generator is active, and every
// generator has its own.
module cfr_stage #(
  parameter NG = 1
) (
  input  wire             coreclk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire [63:0]      in_data,
  input  wire             in_stream,
  input  wire             enable,
  input  wire [14:0]      threshold,
  input  wire [1:0]       shape,
  output wire [63:0]      out_data,
  output reg              parity_error,
  output wire             peak_drop,
  output wire [NG-1:0]    gen_busy,
  output wire [NG-1:0]    pm_read,
  output wire [6*NG-1:0]  pm_addr,
  input  wire [21*NG-1:0] pm_data
);

  // signal delay, with a tap for the scale multiply (c5)
  wire [63:0] scale_data;
  wire [63:0] signal_data;

  cfr_delay_line #(
    .WIDTH(64),
    .DEPTH(5)
  ) u_scale_delay (
    .clk(coreclk),
    .in_data(in_data),
    .out_data(scale_data)
  );

  cfr_delay_line #(
    .WIDTH(64),
    .DEPTH(13)
  ) u_signal_delay (
    .clk(coreclk),
    .in_data(scale_data),
    .out_data(signal_data)
  );

  // detection and scale clock
  wire detect_clk;

  cfr_clock_gate u_detect_clock_gate (
    .clk(coreclk),
    .enable(enable || (|gen_busy)),
    .test_enable(scan_en),
    .gated_clk(detect_clk)
  );

  // peak detection and scale
  wire [63:0] magnitude;
  wire        scale_lane;
  wire        peak_valid;
  wire        peak_lane;
  wire [15:0] scale_i;
  wire [15:0] scale_q;

  cfr_peak_detect u_peak_detect (
    .clk(detect_clk),
    .in_data(in_data),
    .threshold(threshold),
    .magnitude(magnitude),
    .scale_lane(scale_lane),
    .peak_valid(peak_valid),
    .peak_lane(peak_lane)
  );

  cfr_peak_scale u_peak_scale (
    .clk(detect_clk),
    .in_data(in_data),
    .magnitude(magnitude),
    .threshold(threshold),
    .scale_lane(scale_lane),
    .delayed_data(scale_data),
    .scale_i(scale_i),
    .scale_q(scale_q)
  );

  // allocation
  wire [NG-1:0] busy;
  wire [NG-1:0] grant;

  cfr_gen_alloc #(
    .NG(NG)
  ) u_gen_alloc (
    .clk(coreclk),
    .rst_n(rst_n),
    .enable(enable),
    .peak_valid(peak_valid),
    .busy(busy),
    .grant(grant),
    .peak_drop(peak_drop)
  );

  // generators
  wire [NG-1:0]    parity_bad;
  wire [68*NG-1:0] pulse_data;

  genvar index;
  generate
    for (index = 0; index < NG; index = index + 1) begin : generator
      cfr_generator u_generator (
        .coreclk(coreclk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .grant(grant[index]),
        .peak_lane(peak_lane),
        .shape(shape),
        .scale_i(scale_i),
        .scale_q(scale_q),
        .busy(busy[index]),
        .active(gen_busy[index]),
        .pm_read(pm_read[index]),
        .pm_addr(pm_addr[6*index +: 6]),
        .pm_data(pm_data[21*index +: 21]),
        .parity_bad(parity_bad[index]),
        .pulse_data(pulse_data[68*index +: 68])
      );
    end
  endgenerate

  always @(posedge coreclk) begin
    if (!rst_n)
      parity_error <= 1'b0;
    else
      parity_error <= |parity_bad;
  end

  // overlap-add (c19 of the signal)
  cfr_overlap_add #(
    .NG(NG)
  ) u_overlap_add (
    .clk(coreclk),
    .delayed_data(signal_data),
    .stream(in_stream),
    .pulse_data(pulse_data),
    .out_data(out_data)
  );

endmodule

// Channel partition: link capture, elastic buffer, two peak-cancellation
// stages, inter-sample prediction and final clip
//
// Every input except the clocks, the link reset and scan is registered once at
// the edge, and every output leaves a register. The valid bit of each word runs
// in a pipeline beside the data from the buffer read register to tx_valid, and
// a stop clears the whole pipeline at once. Each stage's output is zero where
// that pipeline marks a word as not part of the stream.
module cfr_channel #(
  parameter NGEN = 2
) (
  input  wire              rxclk,
  input  wire              rx_rst_n,
  input  wire [63:0]       rx_data,
  input  wire              rx_valid,
  input  wire              rx_somb,
  output wire [63:0]       tx_data,
  output wire              tx_valid,
  output wire              tx_sat,
  input  wire              coreclk,
  input  wire              core_rst_n,
  input  wire              align_arm,
  input  wire              align_open,
  input  wire              align_release,
  input  wire [1:0]        cfg_stage_enable,
  input  wire [14:0]       cfg_stage1_threshold,
  input  wire [1:0]        cfg_stage1_shape,
  input  wire [14:0]       cfg_stage2_threshold,
  input  wire [1:0]        cfg_stage2_shape,
  input  wire [15:0]       cfg_clip_limit,
  output wire              stat_running,
  output wire [4:0]        stat_event,
  output reg  [1:0]        stat_parity_error,
  output reg  [1:0]        stat_peak_drop,
  output wire [1:0]        stat_clip_count,
  output reg  [NGEN-1:0]   stat_gen_busy,
  output wire [NGEN-1:0]   pm_read,
  output wire [6*NGEN-1:0] pm_addr,
  input  wire [21*NGEN-1:0] pm_data,
  input  wire              scan_en,
  input  wire              scan_mode,
  input  wire [4:0]        scan_in,
  output wire [4:0]        scan_out
);

  localparam NG1 = (NGEN + 1) / 2;
  localparam NG2 = NGEN / 2;
  localparam STAGE_DELAY = 19;
  localparam CLIP_VALID_DELAY = 12;
  localparam VALID_DEPTH = 2 * STAGE_DELAY + CLIP_VALID_DELAY;

  assign scan_out = 5'd0;

  // resets
  wire rx_reset_n;

  cfr_reset_sync u_rx_reset_sync (
    .clk(rxclk),
    .scan_mode(scan_mode),
    .rst_n_in(rx_rst_n),
    .rst_n_out(rx_reset_n)
  );

  reg core_reset_n;

  always @(posedge coreclk) begin
    core_reset_n <= core_rst_n;
  end

  // core input registers
  reg        arm;
  reg        open;
  reg        release_start;
  reg [1:0]  stage_enable;
  reg [14:0] stage1_threshold;
  reg [1:0]  stage1_shape;
  reg [14:0] stage2_threshold;
  reg [1:0]  stage2_shape;
  reg [15:0] clip_limit;

  always @(posedge coreclk) begin
    if (!core_reset_n) begin
      arm <= 1'b0;
      open <= 1'b0;
      release_start <= 1'b0;
      stage_enable <= 2'd0;
      stage1_threshold <= 15'h7fff;
      stage1_shape <= 2'd0;
      stage2_threshold <= 15'h7fff;
      stage2_shape <= 2'd0;
      clip_limit <= 16'h7fff;
    end else begin
      arm <= align_arm;
      open <= align_open;
      release_start <= align_release;
      stage_enable <= cfg_stage_enable;
      stage1_threshold <= cfg_stage1_threshold;
      stage1_shape <= cfg_stage1_shape;
      stage2_threshold <= cfg_stage2_threshold;
      stage2_shape <= cfg_stage2_shape;
      clip_limit <= cfg_clip_limit;
    end
  end

  // link capture and elastic buffer
  wire [63:0] capture_data;
  wire        capture_valid;
  wire        capture_somb;

  cfr_link_capture u_capture (
    .rxclk(rxclk),
    .rst_n(rx_reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_somb(rx_somb),
    .data(capture_data),
    .valid(capture_valid),
    .somb(capture_somb)
  );

  wire [63:0] buffer_data;
  wire        buffer_valid;
  wire        stop;

  cfr_elastic_buffer u_buffer (
    .rxclk(rxclk),
    .rx_rst_n(rx_reset_n),
    .write_data(capture_data),
    .write_valid(capture_valid),
    .write_somb(capture_somb),
    .coreclk(coreclk),
    .core_rst_n(core_reset_n),
    .align_arm(arm),
    .align_open(open),
    .align_release(release_start),
    .read_data(buffer_data),
    .read_valid(buffer_valid),
    .stop(stop),
    .running(stat_running),
    .event_pulse(stat_event)
  );

  // word valid from the buffer read register to the product register of the clip
  reg [VALID_DEPTH-1:0] valid_pipe;

  // peak-cancellation stages
  // A word that is not part of the stream leaves each stage as zero, as the
  // reference model takes every sample before the stream to be, so that pulse
  // terms on it, peaks among it and its magnitude in the prediction windows
  // never reach the stream. Each stage takes the valid bit of the word in its
  // last cycle and clears its output register, which keeps the gate off the
  // next stage's input logic.
  wire [63:0]     stage1_data;
  wire [63:0]     stage2_data;
  wire [1:0]      parity_error;
  wire [1:0]      peak_drop;
  wire [NGEN-1:0] gen_busy;

  cfr_stage #(.NG(NG1)) u_stage1 (
    .coreclk(coreclk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_data(buffer_data),
    .in_stream(valid_pipe[STAGE_DELAY-2]),
    .enable(stage_enable[0]),
    .threshold(stage1_threshold),
    .shape(stage1_shape),
    .out_data(stage1_data),
    .parity_error(parity_error[0]),
    .peak_drop(peak_drop[0]),
    .gen_busy(gen_busy[NG1-1:0]),
    .pm_read(pm_read[NG1-1:0]),
    .pm_addr(pm_addr[6*NG1-1:0]),
    .pm_data(pm_data[21*NG1-1:0])
  );

  cfr_stage #(.NG(NG2)) u_stage2 (
    .coreclk(coreclk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_data(stage1_data),
    .in_stream(valid_pipe[2*STAGE_DELAY-2]),
    .enable(stage_enable[1]),
    .threshold(stage2_threshold),
    .shape(stage2_shape),
    .out_data(stage2_data),
    .parity_error(parity_error[1]),
    .peak_drop(peak_drop[1]),
    .gen_busy(gen_busy[NGEN-1:NG1]),
    .pm_read(pm_read[NGEN-1:NG1]),
    .pm_addr(pm_addr[6*NGEN-1:6*NG1]),
    .pm_data(pm_data[21*NGEN-1:21*NG1])
  );

  always @(posedge coreclk) begin
    if (!core_reset_n) begin
      stat_parity_error <= 2'd0;
      stat_peak_drop <= 2'd0;
      stat_gen_busy <= {NGEN{1'b0}};
    end else begin
      stat_parity_error <= parity_error;
      stat_peak_drop <= peak_drop;
      stat_gen_busy <= gen_busy;
    end
  end

  // inter-sample prediction and final clip
  wire [63:0] predict_data;
  wire [31:0] predict_gain;
  wire [1:0]  predict_clip;

  cfr_isp_predict u_predict (
    .coreclk(coreclk),
    .in_data(stage2_data),
    .clip_limit(clip_limit),
    .out_data(predict_data),
    .gain(predict_gain),
    .clip(predict_clip)
  );


  always @(posedge coreclk) begin
    if (!core_reset_n) begin
      valid_pipe <= {VALID_DEPTH{1'b0}};
    end else if (stop) begin
      valid_pipe <= {VALID_DEPTH{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[VALID_DEPTH-2:0], buffer_valid};
    end
  end

  wire clip_word_valid = valid_pipe[VALID_DEPTH-1] && !stop;

  cfr_final_clip u_clip (
    .coreclk(coreclk),
    .rst_n(core_reset_n),
    .in_data(predict_data),
    .gain(predict_gain),
    .clip(predict_clip),
    .word_valid(clip_word_valid),
    .out_data(tx_data),
    .out_valid(tx_valid),
    .out_sat(tx_sat),
    .out_clip_count(stat_clip_count)
  );

endmodule

// Original stage 1 (u_a) and mutant 94 (u_b) side by side on shared inputs
module stage_harness #(parameter REFILL4 = 0, parameter CHECK = 0, parameter MIN_RESET = 16) (
  input  wire         coreclk,
  input  wire         rst_n,
  input  wire [63:0]  in_data,
  input  wire         in_stream,
  input  wire         enable,
  input  wire [14:0]  threshold,
  input  wire [1:0]   shape,
  input  wire [20:0]  pm_data,
  input  wire [63:0]  scale_data,
  input  wire [63:0]  signal_data,
  input  wire [335:0] multiplier_outputs,
  input  wire [959:0] detect_results,
  input  wire [959:0] detect_spare,
  input  wire [511:0] scale_results,
  input  wire [511:0] scale_spare
);

  wire [63:0] out_a, out_b;
  wire        parity_a, parity_b, drop_a, drop_b, busy_a, busy_b, read_a, read_b;
  wire [5:0]  addr_a, addr_b;
  wire [63:0] probe_a, probe_b;
  wire [106:0] cut_a, cut_b;
  wire [959:0] detect_operands_a, detect_operands_b, detect_results_b;
  wire [511:0] scale_operands_a, scale_operands_b, scale_results_b;
  wire [318:0] state_a, state_b;
  wire [4095:0] detect_pipeline_a, detect_pipeline_b, scale_pipeline_a, scale_pipeline_b;

  // arithmetic pairs
  // The squares, multipliers and root tables of detection and scale are free. The
  // mutant's copy of each returns the original's result in every cycle in which its
  // operands are the same, which is all that a fixed function guarantees.
  genvar slot;
  generate
    for (slot = 0; slot < 15; slot = slot + 1) begin : detect_pair
      assign detect_results_b[64*slot +: 64] = detect_operands_a[64*slot +: 64] == detect_operands_b[64*slot +: 64]
                                             ? detect_results[64*slot +: 64] : detect_spare[64*slot +: 64];
    end
    for (slot = 0; slot < 8; slot = slot + 1) begin : scale_pair
      assign scale_results_b[64*slot +: 64] = scale_operands_a[64*slot +: 64] == scale_operands_b[64*slot +: 64]
                                            ? scale_results[64*slot +: 64] : scale_spare[64*slot +: 64];
    end
  endgenerate

  // The generator's multiplier outputs and the pulse word are shared free inputs. Both
  // are sound because the checks show that the copies read the same addresses and hold
  // the same scale and word whenever a product is used.
  generate
    if (REFILL4) begin : copies
      stage_orig_refill4 #(.NG(1)) u_a (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .in_data(in_data),
        .in_stream(in_stream), .enable(enable), .threshold(threshold), .shape(shape), .out_data(out_a),
        .parity_error(parity_a), .peak_drop(drop_a), .gen_busy(busy_a), .pm_read(read_a), .pm_addr(addr_a),
        .pm_data(pm_data), .scale_data(scale_data), .signal_data(signal_data),
        .multiplier_outputs(multiplier_outputs), .probe(probe_a), .cut(cut_a),
        .detect_operands(detect_operands_a), .detect_results(detect_results),
        .scale_operands(scale_operands_a), .scale_results(scale_results),
        .generator_state(state_a), .detect_pipeline(detect_pipeline_a), .scale_pipeline(scale_pipeline_a));
      stage_m94_refill4 #(.NG(1)) u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .in_data(in_data),
        .in_stream(in_stream), .enable(enable), .threshold(threshold), .shape(shape), .out_data(out_b),
        .parity_error(parity_b), .peak_drop(drop_b), .gen_busy(busy_b), .pm_read(read_b), .pm_addr(addr_b),
        .pm_data(pm_data), .scale_data(scale_data), .signal_data(signal_data),
        .multiplier_outputs(multiplier_outputs), .probe(probe_b), .cut(cut_b),
        .detect_operands(detect_operands_b), .detect_results(detect_results_b),
        .scale_operands(scale_operands_b), .scale_results(scale_results_b),
        .generator_state(state_b), .detect_pipeline(detect_pipeline_b), .scale_pipeline(scale_pipeline_b));
    end else begin : copies
      stage_orig #(.NG(1)) u_a (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .in_data(in_data),
        .in_stream(in_stream), .enable(enable), .threshold(threshold), .shape(shape), .out_data(out_a),
        .parity_error(parity_a), .peak_drop(drop_a), .gen_busy(busy_a), .pm_read(read_a), .pm_addr(addr_a),
        .pm_data(pm_data), .scale_data(scale_data), .signal_data(signal_data),
        .multiplier_outputs(multiplier_outputs), .probe(probe_a), .cut(cut_a),
        .detect_operands(detect_operands_a), .detect_results(detect_results),
        .scale_operands(scale_operands_a), .scale_results(scale_results),
        .generator_state(state_a), .detect_pipeline(detect_pipeline_a), .scale_pipeline(scale_pipeline_a));
      stage_m94 #(.NG(1)) u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .in_data(in_data),
        .in_stream(in_stream), .enable(enable), .threshold(threshold), .shape(shape), .out_data(out_b),
        .parity_error(parity_b), .peak_drop(drop_b), .gen_busy(busy_b), .pm_read(read_b), .pm_addr(addr_b),
        .pm_data(pm_data), .scale_data(scale_data), .signal_data(signal_data),
        .multiplier_outputs(multiplier_outputs), .probe(probe_b), .cut(cut_b),
        .detect_operands(detect_operands_b), .detect_results(detect_results_b),
        .scale_operands(scale_operands_b), .scale_results(scale_results_b),
        .generator_state(state_b), .detect_pipeline(detect_pipeline_b), .scale_pipeline(scale_pipeline_b));
    end
  endgenerate

  wire        grant_a = cut_a[34];
  wire        grant_b = cut_b[34];
  wire        peak_a = cut_a[33];
  wire        peak_b = cut_b[33];
  wire        lane_a = cut_a[32];
  wire        lane_b = cut_b[32];
  wire [31:0] scale_a = cut_a[31:0];
  wire [31:0] scale_b = cut_b[31:0];
  wire [67:0] pulse_a = cut_a[102:35];
  wire [67:0] pulse_b = cut_b[102:35];
  wire [3:0]  refill_a = cut_a[106:103];
  wire [3:0]  refill_b = cut_b[106:103];

  // environment
  // The first reset lasts at least MIN_RESET cycles from cycle 0, the shortest core
  // reset that the interface allows. Every later reset is free.
  reg  [4:0] reset_cycles = 5'd0;
  reg        initialised = 1'b0;
  reg        out_of_reset = 1'b0;

  always @(posedge coreclk) begin
    initialised <= 1'b1;
    if (!out_of_reset && reset_cycles != 5'd31) reset_cycles <= reset_cycles + 5'd1;
    if (rst_n) out_of_reset <= 1'b1;
  end

  always @(*) begin
    if (!initialised) assume (!rst_n);
    if (!out_of_reset && rst_n) assume (reset_cycles >= MIN_RESET);
  end

  // reachability records
  // stale_at_enable marks an enable that found the original's detection or scale
  // registers behind the mutant's.
  reg [3:0] enabled_cycles = 4'd0;
  reg       stale_at_enable = 1'b0;

  always @(posedge coreclk) begin
    enabled_cycles <= !enable ? 4'd0 : (enabled_cycles == 4'd15 ? 4'd15 : enabled_cycles + 4'd1);
    if (enable && enabled_cycles == 4'd0) stale_at_enable <= rst_n && (peak_a != peak_b || scale_a != scale_b);
  end

  // gate history
  // open_cycles counts the cycles since the original's detection gate was last shut,
  // the cycles in which both copies' detection and scale registers were clocked.
  localparam [3:0] REFILL = REFILL4 ? 4'd4 : 4'd9;
  reg [3:0] open_cycles = 4'd0;
  reg       scale_loaded = 1'b0;
  wire       generator_busy = state_a[318];
  wire [4:0] generator_slot = state_a[317:313];
  wire [2:0] generator_slot_valid = state_a[304:302];

  always @(posedge coreclk) begin
    open_cycles <= !(enable || busy_a) ? 4'd0 : (open_cycles == 4'd15 ? 4'd15 : open_cycles + 4'd1);
    if (out_of_reset && generator_busy && generator_slot == 5'd2) scale_loaded <= 1'b1;
  end

  // checks
  integer depth;

  always @(*) begin
    // ports and cut, once the first reset has ended
    if (out_of_reset && (CHECK == 0 || CHECK == 2)) begin
      assert (out_a == out_b);
      assert (parity_a == parity_b && drop_a == drop_b && busy_a == busy_b);
      assert (read_a == read_b && addr_a == addr_b);
      if (rst_n) assert (grant_a == grant_b);
      if (rst_n && grant_a) assert (lane_a == lane_b);
      if (probe_a[0] || probe_b[0]) assert (probe_a[63:11] == probe_b[63:11]);
      assert (pulse_a == pulse_b && probe_a[3:0] == probe_b[3:0]);
    end

    // invariants
    // A grant needs REFILL cycles with both copies clocked. That flushes the 5
    // register stages ahead of the peak flag and the 8 ahead of the scale.
    if (out_of_reset && CHECK == 0) begin
      assert (refill_a == refill_b && refill_a <= REFILL && {1'b0, open_cycles} + refill_a >= REFILL);
      if (busy_a) assert (open_cycles >= REFILL);
      assert (state_a == state_b);
      if (scale_loaded) assert (probe_a[63:32] == probe_b[63:32]);
      if (generator_busy) assert (generator_slot <= 5'd16);
      if (!scale_loaded) begin
        assert (!generator_slot_valid[2] && (!generator_busy || generator_slot <= 5'd2));
        if (generator_slot_valid[1]) assert (generator_busy && generator_slot == 5'd2);
        if (generator_slot_valid[0]) assert (generator_busy && (generator_slot == 5'd1 || generator_slot == 5'd2));
      end
    end
    if (CHECK == 0) begin
      for (depth = 1; depth <= 8; depth = depth + 1)
        if (open_cycles >= depth) assert (detect_pipeline_a[512*(depth-1) +: 512] == detect_pipeline_b[512*(depth-1) +: 512]
                                          && scale_pipeline_a[512*(depth-1) +: 512] == scale_pipeline_b[512*(depth-1) +: 512]);
      if (reset_cycles >= 5'd5) assert (state_a == state_b);
      assert (out_of_reset || !scale_loaded);
    end

    // reachability
    if (rst_n && CHECK == 1) begin
      cover (stale_at_enable && grant_a && enabled_cycles == 4'd9);
      cover (stale_at_enable && probe_a[0]);
      cover (stale_at_enable && busy_a && !enable);
      cover (stale_at_enable && drop_a);
    end
  end

endmodule

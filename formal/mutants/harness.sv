// Original generator (u_a) and one mutant (u_b) side by side, each with its pulse
// SRAM read register as cfr_pulse_ram builds it, over one shared memory array.
//   CHECK 0: full output equivalence (every generator output; pm_read too for mutant 99)
//   CHECK 1: the SRAM word is the same in both copies whenever the generator uses it,
//            and in the access read register when the core registers take it
//   CHECK 2: in the original, a closed clock gate holds the idle state
//   CHECK 4: busy, active and parity_bad the same in every cycle, every read of the
//            original also made by the mutant, and pulse_data the same from SETTLE
//            cycles after each reset
// In CHECK 4 both copies take the same free multiplier outputs once the first reset has
// ended, which is sound because the check also shows that from then on their multiplier
// inputs agree whenever a product is used.
// Mutant 100 keeps its gate shut through a reset of an idle generator, so what it held
// stays on pulse_data until two cycles after the reset. At the top, tx_valid stays low
// far longer than that after a core reset, so no valid word can carry the difference.
module harness #(parameter MUTANT = 1, parameter CHECK = 1, parameter MIN_RESET = 16, parameter SETTLE = 3) (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire        grant,
  input  wire        peak_lane,
  input  wire [1:0]  shape,
  input  wire [15:0] scale_i,
  input  wire [15:0] scale_q,
  input  wire        access_enable,
  input  wire        access_write,
  input  wire [5:0]  access_addr,
  input  wire [20:0] access_data,
  input  wire [20:0] idle_a,
  input  wire [20:0] idle_b,
  input  wire [335:0] multiplier_outputs,
  input  wire [335:0] early_outputs
);

  wire        busy_a, busy_b, active_a, active_b, read_a, read_b, bad_a, bad_b;
  wire [5:0]  addr_a, addr_b;
  wire [67:0] pulse_a, pulse_b;
  wire [63:0] probe_a, probe_b;
  reg         out_of_reset = 1'b0;
  reg  [20:0] data_a, data_b;

  generate
    if (CHECK == 4) begin : original
      gen_orig_shared u_a (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_a), .active(active_a), .pm_read(read_a),
        .pm_addr(addr_a), .pm_data(data_a), .parity_bad(bad_a), .pulse_data(pulse_a), .probe(probe_a),
        .multiplier_outputs(multiplier_outputs));
    end else begin : original
      gen_orig u_a (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_a), .active(active_a), .pm_read(read_a),
        .pm_addr(addr_a), .pm_data(data_a), .parity_bad(bad_a), .pulse_data(pulse_a), .probe(probe_a));
    end

    if (MUTANT == 1) begin : m
      gen_m1 u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b));
    end else if (MUTANT == 24) begin : m
      gen_m24 u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b));
    end else if (MUTANT == 2) begin : m
      gen_bad u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b));
    end else if (MUTANT == 100) begin : m
      gen_m100_shared u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b),
        .multiplier_outputs(out_of_reset ? multiplier_outputs : early_outputs));
    end else if (MUTANT == 99) begin : m
      gen_m99 u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b));
    end else begin : m
      gen_orig u_b (.coreclk(coreclk), .rst_n(rst_n), .scan_en(1'b0), .grant(grant), .peak_lane(peak_lane),
        .shape(shape), .scale_i(scale_i), .scale_q(scale_q), .busy(busy_b), .active(active_b), .pm_read(read_b),
        .pm_addr(addr_b), .pm_data(data_b), .parity_bad(bad_b), .pulse_data(pulse_b), .probe(probe_b));
    end
  endgenerate

  // pulse SRAM: one array, a read port per copy (cfr_pulse_ram around fakeram7_64x21,
  // whose output is undefined after a cycle without a read). The access inputs are
  // those at the SRAM, after cfr_pulse_ram's access register.
  reg  [20:0] memory [0:63];
  reg  [20:0] sram_a, sram_b;
  reg         pending_a, pending_b;
  reg  [20:0] access_word_a, access_word_b;
  wire        write_enable = access_enable & access_write;
  wire        enable_a = read_a | access_enable;
  wire        enable_b = read_b | access_enable;
  wire [5:0]  address_a = access_enable ? access_addr : addr_a;
  wire [5:0]  address_b = access_enable ? access_addr : addr_b;

  always @(posedge coreclk) begin
    if (write_enable) memory[access_addr] <= access_data;
    sram_a <= enable_a ? memory[address_a] : idle_a;
    sram_b <= enable_b ? memory[address_b] : idle_b;
    pending_a <= !rst_n ? 1'b0 : enable_a & ~write_enable;
    pending_b <= !rst_n ? 1'b0 : enable_b & ~write_enable;
    if (!rst_n) data_a <= 21'd0;
    else if (pending_a) data_a <= sram_a;
    if (!rst_n) data_b <= 21'd0;
    else if (pending_b) data_b <= sram_b;
  end

  // environment
  // Every reset lasts at least MIN_RESET cycles, the first from cycle 0. A grant goes
  // only to a generator that is not busy. A register access comes only after the
  // generator was seen idle through stat_gen_busy and the core registers' two
  // registers, and no grant comes within 4 cycles of one, because the stage is disabled.
  reg [4:0] reset_cycles = 5'd0;
  reg       initialised = 1'b0;
  reg [1:0] idle_history = 2'b00;
  reg [3:0] access_history = 4'd0;
  reg [1:0] read_history = 2'd0;
  reg       pulse_seen = 1'b0;
  reg       cut_pulse = 1'b0;
  reg [1:0] settled_cycles = 2'd0;

  always @(posedge coreclk) begin
    initialised <= 1'b1;
    reset_cycles <= rst_n ? 5'd0 : (reset_cycles == 5'd31 ? 5'd31 : reset_cycles + 5'd1);
    idle_history <= {idle_history[0], !active_a};
    access_history <= {access_history[2:0], access_enable};
    read_history <= {read_history[0], access_enable & !access_write};
    access_word_a <= !rst_n ? 21'd0 : read_history[0] ? sram_a : 21'd0;
    access_word_b <= !rst_n ? 21'd0 : read_history[0] ? sram_b : 21'd0;
    if (rst_n) out_of_reset <= 1'b1;
    if (out_of_reset && rst_n && probe_a[0]) pulse_seen <= 1'b1;
    if (out_of_reset && !rst_n && busy_a) cut_pulse <= 1'b1;
    settled_cycles <= !rst_n ? 2'd0 : (settled_cycles == 2'd3 ? 2'd3 : settled_cycles + 2'd1);
  end

  always @(*) begin
    if (!initialised) assume (!rst_n);
    if (rst_n && reset_cycles != 5'd0) assume (reset_cycles >= MIN_RESET);
    if (grant) assume (!busy_a && !access_enable && access_history == 4'd0);
    if (access_enable) assume (idle_history == 2'b11 && !active_a);
  end

  // checks, once the first reset has ended
  always @(*) begin
    if (out_of_reset && rst_n) begin
      if (CHECK == 0) begin
        assert (busy_a == busy_b && active_a == active_b && addr_a == addr_b && bad_a == bad_b);
        assert (pulse_a == pulse_b);
        if (MUTANT == 99) assert (read_a == read_b);
      end
      if (CHECK == 1) begin
        assert (busy_a == busy_b && active_a == active_b && addr_a == addr_b);
        if (probe_a[1]) assert (data_a == data_b);
        if (read_history[1]) assert (data_a == data_b && access_word_a == access_word_b);
      end
      if (CHECK == 3) begin
        // reachability of what the checks rely on: a word in use, a read answered
        // after a pulse, a reset that cuts a pulse, and a closed gate after a pulse
        cover (probe_a[0] && pulse_seen);
        cover (read_history[1] && pulse_seen);
        cover (cut_pulse && !probe_a[2]);
        cover (!probe_a[2] && pulse_seen && !busy_a);
      end
      if (CHECK == 2) begin
        if (!probe_a[2]) assert (probe_a[3]);
      end
      if (CHECK == 4) begin
        if (settled_cycles >= SETTLE) assert (pulse_a == pulse_b);
        if (read_history[1]) assert (access_word_a == access_word_b);
      end
    end
    if (CHECK == 4 && out_of_reset) begin
      assert (busy_a == busy_b && active_a == active_b && bad_a == bad_b);
      if (probe_a[0] || probe_b[0]) assert (probe_a[63:11] == probe_b[63:11]);
      if (read_a) assert (read_b && addr_a == addr_b);
      if (read_b && !read_a) assert (!busy_a);
    end
  end

endmodule

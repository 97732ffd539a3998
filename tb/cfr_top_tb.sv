`timescale 1ns/1ps
// Self-checking testbench of cfr_top, one test per run (+test=NAME)
module cfr_top_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMETERS = 12'h001;
  localparam logic [11:0] ADDRESS_ALIGN_CONTROL = 12'h002;
  localparam logic [11:0] ADDRESS_ALIGN_DELAYS = 12'h003;
  localparam int ENABLE = 0;
  localparam int STAGE1_CONFIG = 1;
  localparam int STAGE2_CONFIG = 2;
  localparam int CLIP_LIMIT = 3;
  localparam int STATUS = 4;
  localparam int CLIP_COUNT = 5;
  localparam int DROP_COUNT = 6;
  localparam logic [31:0] ID_VALUE = 32'h43465231;
  localparam logic [31:0] DELAYS_RESET = 32'h0000_2808;

  // STATUS bits
  localparam logic [31:0] RUNNING = 32'h001;
  localparam logic [31:0] LATE_LINK = 32'h002;
  localparam logic [31:0] OVERFLOW = 32'h004;
  localparam logic [31:0] UNDERFLOW = 32'h008;
  localparam logic [31:0] NOT_CLEARED = 32'h010;
  localparam logic [31:0] LINK_RESET = 32'h020;
  localparam logic [31:0] PARITY1 = 32'h040;
  localparam logic [31:0] PARITY2 = 32'h080;
  localparam logic [31:0] REFUSED = 32'h100;

  localparam int LATENCY = 53;
  // A link's start of multiblock is sampled this many core cycles after the SYSREF
  // edge plus its skew. With OPEN_DELAY 8 and RELEASE_DELAY 40 both windows hold
  // for skews of 0 to 6 link clock cycles.
  localparam int MULTIBLOCK_OFFSET = 29;
  localparam int MAX_WORDS = 4096;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int REG_PERIOD = 10000;

  localparam int LINK_PERIODIC = 0;
  localparam int LINK_STREAM = 1;
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CASE = 1;
  localparam int EXPECT_PERIODIC = 2;
  localparam int EXPECT_SATURATED = 3;

  // ports
  logic coreclk = 1'b0;
  logic regclk = 1'b0;
  logic rxclk [4];
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rx_rst_n [4];
  logic sysref = 1'b0;
  logic [63:0] rx_data [4];
  logic rx_valid [4];
  logic rx_somb [4];
  wire [63:0] tx_data [4];
  wire tx_valid [4];
  wire tx_sat [4];
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = 10'h0;
  wire [9:0] scan_out;

  // Random scan data in every functional run. With scan_en low each scan flop
  // takes D, so this must change nothing; the func constraints rely on it.
  logic [31:0] scan_pattern = 32'h5ca7_0001;
  always @(negedge coreclk) begin
    if (!scan_en) begin
      scan_pattern <= {scan_pattern[30:0], scan_pattern[31] ^ scan_pattern[21] ^ scan_pattern[1] ^ scan_pattern[0]};
      scan_in <= scan_pattern[9:0];
    end
  end

  cfr_top dut (
    .rxclk0(rxclk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_somb(rx_somb[0]),
    .rxclk1(rxclk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_somb(rx_somb[1]),
    .rxclk2(rxclk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_somb(rx_somb[2]),
    .rxclk3(rxclk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_somb(rx_somb[3]),
    .tx0_data(tx_data[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_sat(tx_sat[0]),
    .tx1_data(tx_data[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_sat(tx_sat[1]),
    .tx2_data(tx_data[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_sat(tx_sat[2]),
    .tx3_data(tx_data[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_sat(tx_sat[3]),
    .coreclk(coreclk),
    .core_rst_n(core_rst_n),
    .sysref(sysref),
    .regclk(regclk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  // Loop bounds are variables, so that Verilator does not unroll the loops around long
  // calls and build them once per iteration.
  int channels = 4;
  int period = 64;
  string test_name = "";
  string case_folder = "tests/cases";
  int errors = 0;
  longint core_period = 814;
  longint core_cycle = 0;
  longint reg_edge = 0;
  longint random_state = 64'h9e37_79b9_7f4a_7c15;
  int ngen = 2;
  int worst_latency = -1;
  int worst_spread = 0;

  // links
  longint link_anchor [4];
  int link_skew [4];
  int link_mode [4];
  longint link_start [4];
  bit link_valid_on [4];
  longint link_phase_target [4];
  int link_burst [4];
  longint link_gap_from [4];
  longint link_gap_to [4];
  logic [63:0] periodic_words [4][64];
  logic [63:0] stream_words [4][MAX_WORDS];
  int stream_length [4];

  // SYSREF: pulses of 8 cycles on a 64-cycle grid; a pulse starting before allowed_from is left out
  longint sysref_phase = 17;
  longint sysref_allowed_from = NEVER;
  longint sysref_edges [$];

  // output monitors
  bit monitor_on = 1'b0;
  bit monitor_relaxed = 1'b0;
  bit monitor_running [4];
  bit monitor_checking [4];
  bit monitor_keep [4];
  bit monitor_allow [4];
  longint monitor_first [4];
  longint monitor_drop [4];
  longint monitor_words [4];
  int monitor_starts [4];
  longint compared_words = 0;
  longint checked_words = 0;
  longint window_length [4];
  longint window_count [4];
  int expect_mode [4];
  logic [64:0] expect_words [4][MAX_WORDS];
  int expect_length [4];
  int expect_repeat [4];
  longint clip_limit [4];
  longint history_i [4][3];
  longint history_q [4][3];

  // case data
  int case_config [4][8];
  logic [20:0] pulse_good [64];
  logic [20:0] pulse_bad [64];
  logic [67:0] load_buffer [MAX_WORDS];

  // register port bookkeeping
  longint request_cycle = 0;
  longint request_time = 0;
  longint ack_cycle = 0;
  int enable_state [4];
  bit counters_dirty = 1'b0;
  int release_delay = 40;
  int reg_low_edges = 0;
  longint core_reset_release = -1;
  longint reg_reset_release_edge = -1;

  // alignment bookkeeping
  bit gapped_sysref = 1'b1;
  longint arm_request_cycle = 0;
  longint arm_ack_cycle = 0;
  longint arm_request_time = 0;
  longint planned_sysref = -1;
  longint last_sysref = -1;
  longint last_drop = -1;
  longint arm_drop = -1;
  bit running_at_arm [4];
  int starts_at_arm [4];

  // helpers

  function automatic longint modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0) result = result + base;
    return result;
  endfunction

  function automatic longint random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    longint value;
    value = random_next();
    return int'(modulo(value >>> 8, longint'(limit)));
  endfunction

  function automatic logic [63:0] mix64(longint value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [11:0] channel_address(int k, int offset);
    return 12'h100 + 12'(16 * k + offset);
  endfunction

  function automatic logic [11:0] pulse_address(int sram, int word);
    return 12'h800 + 12'(64 * sram + word);
  endfunction

  function automatic int stage1_generators();
    return (ngen + 1) / 2;
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge coreclk);
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) @(posedge coreclk);
  endtask

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR: cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic fatal(string message);
    $display("ERROR: cycle %0d: %s", core_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clocks

  task automatic core_clock();
    longint high;
    high = core_period / 2;
    wait_ps(core_period);
    forever begin
      core_cycle = core_cycle + 1;
      coreclk = 1'b1;
      wait_ps(high);
      coreclk = 1'b0;
      wait_ps(core_period - high);
    end
  endtask

  // Register clock edges fall on odd picoseconds, so they never meet a core clock edge.
  // A stretch (an even number of picoseconds) lengthens the low phase before
  // stretch_edge and delays that edge and every later one.
  longint stretch_edge = -1;
  longint stretch_ps = 0;
  longint register_shift = 0;

  task automatic register_clock();
    wait_ps(1);
    forever begin
      regclk = 1'b1;
      wait_ps(REG_PERIOD / 2);
      regclk = 1'b0;
      wait_ps(REG_PERIOD / 2);
      if (reg_edge + 1 == stretch_edge) begin
        wait_ps(stretch_ps);
        register_shift = register_shift + stretch_ps;
        stretch_edge = -1;
      end
      reg_edge = reg_edge + 1;
    end
  endtask

  function automatic longint reg_edge_time(longint edge_number);
    longint shift;
    shift = register_shift;
    if (stretch_edge >= 0 && edge_number >= stretch_edge) shift = shift + stretch_ps;
    return 1 + longint'(REG_PERIOD) * edge_number + shift;
  endfunction

  // link

  function automatic void link_word(int k, longint cycle, output logic [63:0] data, output logic valid,
                                    output logic somb);
    longint position;
    longint index;
    position = cycle - link_anchor[k];
    valid = link_valid_on[k] && !(cycle >= link_gap_from[k] && cycle < link_gap_to[k]);
    somb = valid && modulo(position, 32) == 0;
    data = mix64(cycle * 4 + k);
    if (valid) begin
      if (link_mode[k] == LINK_PERIODIC) begin
        data = periodic_words[k][modulo(position, 64)];
      end else begin
        index = cycle - link_start[k];
        if (index >= 0) data = index < stream_length[k] ? stream_words[k][index] : 64'h0;
      end
    end
  endfunction

  // Each link clock edge is placed in a core cycle at a phase that moves toward its
  // target by at most 100 ps per cycle. A burst runs the clock at about twice the rate.
  task automatic link_clock(int k);
    longint edge_time;
    longint next_time;
    longint spacing;
    longint step;
    longint high;
    logic [63:0] data;
    logic valid;
    logic somb;
    edge_time = core_period + link_phase_target[k];
    wait_ps(edge_time);
    forever begin
      rxclk[k] = 1'b1;
      if (link_burst[k] > 0) begin
        spacing = (core_period / 4) * 2;
        link_burst[k] = link_burst[k] - 1;
      end else begin
        step = link_phase_target[k] - modulo(edge_time, core_period);
        if (step > core_period / 2) step = step - core_period;
        if (step < -core_period / 2) step = step + core_period;
        if (step > 100) step = 100;
        if (step < -100) step = -100;
        spacing = core_period + step;
      end
      next_time = edge_time + spacing;
      link_word(k, next_time / core_period, data, valid, somb);
      rx_data[k] <= data;
      rx_valid[k] <= valid;
      rx_somb[k] <= somb;
      high = spacing / 2;
      wait_ps(high);
      rxclk[k] = 1'b0;
      wait_ps(spacing - high);
      edge_time = next_time;
    end
  endtask

  function automatic void anchor_links();
    for (int k = 0; k < channels; k++) link_anchor[k] = sysref_phase + MULTIBLOCK_OFFSET + link_skew[k];
  endfunction

  // Phases are odd picoseconds, so link edges never meet core edges.
  function automatic longint random_phase();
    return 2 * longint'(50 + random_below(307)) + 1;
  endfunction

  function automatic void set_skews(int s0, int s1, int s2, int s3);
    link_skew[0] = s0;
    link_skew[1] = s1;
    link_skew[2] = s2;
    link_skew[3] = s3;
    anchor_links();
  endfunction

  function automatic void random_phases();
    for (int k = 0; k < channels; k++) link_phase_target[k] = random_phase();
  endfunction

  // SYSREF

  function automatic bit sysref_level(longint cycle);
    longint offset;
    offset = modulo(cycle - sysref_phase, 64);
    return offset < 8 && cycle - offset >= sysref_allowed_from;
  endfunction

  always @(negedge coreclk) begin
    logic next;
    next = sysref_level(core_cycle + 1);
    if (next && !sysref) begin
      sysref_edges.push_back(core_cycle + 1);
      if (sysref_edges.size() > 32) void'(sysref_edges.pop_front());
    end
    sysref <= next;
  end

  // output monitor

  function automatic logic [64:0] expected_word(int k, longint index, output bit known);
    known = 1'b0;
    expected_word = 65'h0;
    case (expect_mode[k])
      EXPECT_CASE: begin
        if (index < expect_length[k]) begin
          known = 1'b1;
          expected_word = expect_words[k][index];
        end else if (expect_repeat[k] >= 0) begin
          known = 1'b1;
          expected_word = expect_words[k][expect_repeat[k] + modulo(index - expect_repeat[k], 64)];
        end
      end
      EXPECT_PERIODIC: begin
        known = 1'b1;
        expected_word = {1'b0, periodic_words[k][modulo(index, 64)]};
      end
      default: known = 1'b0;
    endcase
  endfunction

  function automatic void interpolation_check(int k, logic [63:0] data);
    longint i;
    longint q;
    longint mid_i;
    longint mid_q;
    longint limit;
    limit = clip_limit[k];
    for (int lane = 0; lane < 2; lane++) begin
      i = longint'($signed(data[32 * lane +: 16]));
      q = longint'($signed(data[32 * lane + 16 +: 16]));
      if (i * i + q * q > limit * limit)
        report($sformatf("ch%0d word %0d lane %0d: sample (%0d, %0d) exceeds clip limit %0d", k, monitor_words[k],
                         lane, i, q, limit));
      mid_i = 9 * (history_i[k][1] + history_i[k][2]) - history_i[k][0] - i;
      mid_q = 9 * (history_q[k][1] + history_q[k][2]) - history_q[k][0] - q;
      if (mid_i * mid_i + mid_q * mid_q > 256 * limit * limit)
        report($sformatf("ch%0d word %0d: interpolated sample (%0d, %0d)/16 before lane %0d exceeds clip limit %0d",
                         k, monitor_words[k], mid_i, mid_q, lane, limit));
      history_i[k][0] = history_i[k][1];
      history_i[k][1] = history_i[k][2];
      history_i[k][2] = i;
      history_q[k][0] = history_q[k][1];
      history_q[k][1] = history_q[k][2];
      history_q[k][2] = q;
    end
  endfunction

  function automatic void monitor_step(int k);
    logic valid;
    logic sat;
    logic [63:0] data;
    logic [64:0] expected;
    bit known;
    valid = tx_valid[k];
    sat = tx_sat[k];
    data = tx_data[k];
    if (sat === 1'b1 && valid !== 1'b1) report($sformatf("ch%0d: tx_sat without tx_valid", k));
    if (valid !== 1'b1) begin
      if (monitor_running[k]) begin
        monitor_running[k] = 1'b0;
        monitor_drop[k] = core_cycle;
        if (monitor_keep[k] && !monitor_relaxed)
          report($sformatf("ch%0d: tx_valid dropped after %0d words", k, monitor_words[k]));
      end
      return;
    end
    if (!monitor_running[k]) begin
      monitor_running[k] = 1'b1;
      monitor_first[k] = core_cycle;
      monitor_words[k] = 0;
      monitor_starts[k] = monitor_starts[k] + 1;
      monitor_checking[k] = 1'b1;
      window_count[k] = 0;
      for (int j = 0; j < 3; j++) begin
        history_i[k][j] = 0;
        history_q[k][j] = 0;
      end
      if (!monitor_allow[k] && !monitor_relaxed) report($sformatf("ch%0d: tx_valid rose with no release", k));
      monitor_allow[k] = 1'b0;
    end
    if (monitor_checking[k] && !monitor_relaxed) begin
      if (expect_mode[k] == EXPECT_SATURATED) begin
        if (sat !== 1'b1) report($sformatf("ch%0d word %0d: tx_sat low on a clipped stream", k, monitor_words[k]));
      end else begin
        expected = expected_word(k, monitor_words[k], known);
        if (known) compared_words = compared_words + 1;
        if (known && {sat, data} !== expected) begin
          report($sformatf("ch%0d word %0d: expected sat %0d data %016h, got sat %0d data %016h", k,
                           monitor_words[k], expected[64], expected[63:0], sat, data));
        end
      end
    end
    interpolation_check(k, data);
    checked_words = checked_words + 1;
    if (core_cycle < monitor_first[k] + window_length[k]) window_count[k] = window_count[k] + 1;
    monitor_words[k] = monitor_words[k] + 1;
  endfunction

  always @(negedge coreclk) begin
    if (monitor_on) begin
      for (int k = 0; k < channels; k++) monitor_step(k);
    end
  end

  // An acknowledge must stay low while the register port is held in reset.
  always @(posedge regclk) begin
    if (reg_rst_n) reg_low_edges <= 0;
    else reg_low_edges <= reg_low_edges + 1;
  end

  always @(negedge regclk) begin
    if (monitor_on && reg_low_edges >= 3 && reg_ack !== 1'b0) report("reg_ack high while the register port is in reset");
  end

  // register port
  // One process drives the port, so that each call below stays small. The wrappers
  // hand it a command and wait for it.
  int command_count = 0;
  int command_done = 0;
  bit command_write = 1'b0;
  logic [11:0] command_address = 12'h0;
  logic [31:0] command_data = 32'h0;
  longint command_edge = -1;
  bit command_check = 1'b0;
  bit command_may_abandon = 1'b0;
  logic [31:0] command_expected = 32'h0;
  logic [31:0] command_mask = 32'h0;
  string command_what = "";
  logic [31:0] command_result = 32'h0;
  bit command_completed = 1'b0;

  task automatic port_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input longint start_edge, output logic [31:0] read_data, output bit done);
    int waited;
    read_data = 32'h0;
    done = 1'b0;
    if (start_edge >= 0) begin
      if (reg_edge > start_edge) fatal($sformatf("register access planned for edge %0d, now %0d", start_edge, reg_edge));
      while (reg_edge < start_edge) @(posedge regclk);
    end else begin
      @(posedge regclk);
      while (!reg_rst_n) @(posedge regclk);
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_cycle = core_cycle;
    request_time = reg_edge_time(reg_edge);
    waited = 0;
    forever begin
      @(posedge regclk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        reg_addr <= 12'(random_next());
        reg_wdata <= 32'(random_next());
        return;
      end
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1'b1;
        ack_cycle = core_cycle;
        break;
      end
      waited = waited + 1;
      if (waited > 3000) fatal($sformatf("no reg_ack for address %03h", address));
    end
    reg_req <= 1'b0;
    reg_we <= random_below(2) != 0;
    reg_addr <= 12'(random_next());
    reg_wdata <= 32'(random_next());
    waited = 0;
    forever begin
      @(posedge regclk);
      if (reg_ack !== 1'b1 || !reg_rst_n) break;
      waited = waited + 1;
      if (waited > 3000) fatal($sformatf("reg_ack stays high for address %03h", address));
    end
  endtask

  task automatic register_engine();
    forever begin
      wait (command_count != command_done);
      port_access(command_write, command_address, command_data, command_edge, command_result, command_completed);
      if (!command_completed && !command_may_abandon)
        fatal($sformatf("access to %03h abandoned", command_address));
      if (command_completed && command_write && command_result !== 32'h0)
        report($sformatf("write to %03h: reg_rdata %08h, not 0", command_address, command_result));
      if (command_completed && command_check && (command_result & command_mask) !== (command_expected & command_mask))
        report($sformatf("%s (%03h): read %08h, expected %08h (mask %08h)", command_what, command_address,
                         command_result, command_expected, command_mask));
      command_done = command_count;
    end
  endtask

  task automatic issue(input bit write, input logic [11:0] address, input logic [31:0] data, input longint start_edge,
                       input bit check, input bit may_abandon);
    command_write = write;
    command_address = address;
    command_data = data;
    command_edge = start_edge;
    command_check = check;
    command_may_abandon = may_abandon;
    command_count = command_count + 1;
    wait (command_done == command_count);
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done, input longint start_edge = -1);
    issue(write, address, data, start_edge, 1'b0, 1'b1);
    read_data = command_result;
    done = command_completed;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input longint start_edge = -1);
    issue(1'b1, address, data, start_edge, 1'b0, 1'b0);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input longint start_edge = -1);
    issue(1'b0, address, 32'h0, start_edge, 1'b0, 1'b0);
    data = command_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = 32'hffff_ffff, input longint start_edge = -1);
    command_expected = expected;
    command_mask = mask;
    command_what = what;
    issue(1'b0, address, 32'h0, start_edge, 1'b1, 1'b0);
  endtask

  task automatic expect_status(input int k, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff,
                               input longint start_edge = -1);
    expect_register(channel_address(k, STATUS), expected, $sformatf("ch%0d STATUS", k), mask, start_edge);
  endtask

  task automatic do_expect_all_status(input logic [31:0] expected);
    for (int k = 0; k < channels; k++) expect_status(k, expected);
  endtask

  task automatic write_enable(int k, int value);
    register_write(channel_address(k, ENABLE), 32'(value));
    enable_state[k] = value;
  endtask

  task automatic write_clip_limit(int k, longint value);
    register_write(channel_address(k, CLIP_LIMIT), 32'(value));
    clip_limit[k] = value;
  endtask

  // resets

  task automatic core_reset(int cycles);
    @(posedge coreclk);
    core_rst_n <= 1'b0;
    for (int k = 0; k < channels; k++) begin
      monitor_keep[k] = 1'b0;
      monitor_checking[k] = 1'b0;
      monitor_allow[k] = 1'b0;
      enable_state[k] = 0;
      clip_limit[k] = 32'h7fff;
    end
    release_delay = 40;
    counters_dirty = 1'b0;
    repeat (cycles) @(posedge coreclk);
    core_rst_n <= 1'b1;
    core_reset_release = core_cycle;
  endtask

  task automatic register_reset(int cycles);
    @(posedge regclk);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(posedge regclk);
    reg_rst_n <= 1'b1;
    reg_reset_release_edge = reg_edge;
  endtask

  task automatic link_reset(int k, int cycles);
    @(posedge rxclk[k]);
    rx_rst_n[k] <= 1'b0;
    monitor_keep[k] = 1'b0;
    monitor_checking[k] = 1'b0;
    monitor_allow[k] = 1'b0;
    repeat (cycles) @(posedge rxclk[k]);
    rx_rst_n[k] <= 1'b1;
  endtask

  task automatic all_resets();
    fork
      core_reset(16);
      register_reset(16);
      link_reset(0, 16);
      link_reset(1, 16);
      link_reset(2, 16);
      link_reset(3, 16);
    join
  endtask

  // files

  task automatic read_words(input string name, output int count);
    for (int i = 0; i < MAX_WORDS; i++) load_buffer[i] = {4'h8, 64'h0};
    $readmemh(name, load_buffer);
    count = 0;
    while (count < MAX_WORDS && load_buffer[count][67] == 1'b0) count = count + 1;
    if (count == 0) fatal($sformatf("no words in %s", name));
  endtask

  task automatic load_good_pulses(input string name);
    int count;
    read_words({case_folder, "/", name}, count);
    if (count != 64) fatal($sformatf("%s has %0d words, expected 64", name, count));
    for (int i = 0; i < period; i++) pulse_good[i] = load_buffer[i][20:0];
  endtask

  task automatic load_pulses();
    int count;
    load_good_pulses("pulses.hex");
    read_words({case_folder, "/pulses_bad.hex"}, count);
    if (count != 64) fatal($sformatf("pulses_bad.hex has %0d words, expected 64", count));
    for (int i = 0; i < period; i++) pulse_bad[i] = load_buffer[i][20:0];
  endtask

  task automatic load_case(input string name);
    int count;
    for (int k = 0; k < channels; k++) begin
      read_words($sformatf("%s/%s_ch%0d_in.hex", case_folder, name, k), count);
      stream_length[k] = count;
      for (int i = 0; i < count; i++) stream_words[k][i] = load_buffer[i][63:0];
      for (int i = 0; i < period; i++) periodic_words[k][i] = load_buffer[i][63:0];
      read_words($sformatf("%s/%s_ch%0d_exp.hex", case_folder, name, k), count);
      expect_length[k] = count;
      for (int i = 0; i < count; i++) expect_words[k][i] = load_buffer[i][64:0];
      expect_repeat[k] = -1;
      if (count >= 128) begin
        expect_repeat[k] = count - 64;
        for (int i = count - 64; i < count; i++)
          if (expect_words[k][i] !== expect_words[k][i - 64]) expect_repeat[k] = -1;
      end
    end
    read_words($sformatf("%s/%s_cfg.hex", case_folder, name), count);
    if (count != 32) fatal($sformatf("%s_cfg.hex has %0d values, expected 32", name, count));
    for (int k = 0; k < channels; k++)
      for (int j = 0; j < 8; j++) case_config[k][j] = int'(load_buffer[8 * k + j][31:0]);
    $display("case %s: %0d words per channel", name, stream_length[0]);
  endtask

  // Transparent traffic: stages disabled and the reset clip limit pass every word of
  // magnitude below 16000 per component unchanged.
  function automatic void transparent_words(int k);
    for (int i = 0; i < period; i++) begin
      logic [63:0] word;
      for (int part = 0; part < channels; part++) word[16 * part +: 16] = 16'(random_below(32001) - 16000);
      periodic_words[k][i] = word;
    end
  endfunction

  function automatic void loud_words(int k);
    for (int i = 0; i < period; i++) periodic_words[k][i] = {16'd0, 16'd30000, 16'd0, 16'd30000};
  endfunction

  // register content

  // bad 1: the words of pulses_bad.hex; bad 2: word 8 of every shape with its parity bit inverted
  task automatic do_write_pulses(int sram, int bad, int first, int count);
    for (int w = first; w < first + count; w++) begin
      logic [20:0] word;
      word = bad == 1 ? pulse_bad[w] : pulse_good[w];
      if (bad == 2 && w % 16 == 8) word = word ^ 21'h10_0000;
      register_write(pulse_address(sram, w), {11'h0, word});
    end
  endtask

  // Every SRAM of an enabled stage gets the shape in use and the word on either side
  // of it. The other words keep what they held, so a read outside the shape shows.
  task automatic do_write_case_pulses(int bad_stage);
    for (int k = 0; k < channels; k++) begin
      for (int i = 0; i < ngen; i++) begin
        int stage;
        int shape;
        int bad;
        stage = i < stage1_generators() ? 1 : 2;
        shape = case_config[k][stage + 1];
        if (case_config[k][5] & stage) begin
          bad = bad_stage == stage ? stage : 0;
          do_write_pulses(k * ngen + i, bad, 16 * shape, 16);
          do_write_pulses(k * ngen + i, bad, int'(modulo(16 * shape - 1, 64)), 1);
          do_write_pulses(k * ngen + i, bad, int'(modulo(16 * shape + 16, 64)), 1);
        end
      end
    end
  endtask

  // Channels must be stopped. Registers left at their reset value are not written.
  task automatic do_configure_case();
    for (int k = 0; k < channels; k++) begin
      if (enable_state[k] != 0) write_enable(k, 0);
      register_write(channel_address(k, STAGE1_CONFIG), 32'(case_config[k][0] | (case_config[k][2] << 16)));
      register_write(channel_address(k, STAGE2_CONFIG), 32'(case_config[k][1] | (case_config[k][3] << 16)));
      write_clip_limit(k, case_config[k][4]);
    end
    for (int k = 0; k < channels; k++) write_enable(k, case_config[k][5]);
    clear_counters();
  endtask


  task automatic clear_counters();
    if (counters_dirty) begin
      for (int k = 0; k < channels; k++) begin
        register_write(channel_address(k, CLIP_COUNT), 32'h0);
        register_write(channel_address(k, DROP_COUNT), 32'h0);
      end
    end
    counters_dirty = 1'b1;
  endtask

  task automatic do_check_counters();
    for (int k = 0; k < channels; k++) begin
      expect_register(channel_address(k, CLIP_COUNT), 32'(case_config[k][6]), $sformatf("ch%0d CLIP_COUNT", k));
      expect_register(channel_address(k, DROP_COUNT), 32'(case_config[k][7]), $sformatf("ch%0d DROP_COUNT", k));
    end
  endtask

  task automatic do_check_reset_values();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_PARAMETERS, 32'h40 | 32'(ngen), "PARAMETERS");
    expect_register(ADDRESS_ALIGN_CONTROL, 32'h0, "ALIGN_CONTROL");
    expect_register(ADDRESS_ALIGN_DELAYS, DELAYS_RESET, "ALIGN_DELAYS");
    for (int k = 0; k < channels; k++) begin
      expect_register(channel_address(k, ENABLE), 32'h0, $sformatf("ch%0d ENABLE", k));
      expect_register(channel_address(k, STAGE1_CONFIG), 32'h7fff, $sformatf("ch%0d STAGE1_CONFIG", k));
      expect_register(channel_address(k, STAGE2_CONFIG), 32'h7fff, $sformatf("ch%0d STAGE2_CONFIG", k));
      expect_register(channel_address(k, CLIP_LIMIT), 32'h7fff, $sformatf("ch%0d CLIP_LIMIT", k));
      expect_register(channel_address(k, STATUS), 32'h0, $sformatf("ch%0d STATUS", k));
      expect_register(channel_address(k, CLIP_COUNT), 32'h0, $sformatf("ch%0d CLIP_COUNT", k));
      expect_register(channel_address(k, DROP_COUNT), 32'h0, $sformatf("ch%0d DROP_COUNT", k));
    end
  endtask

  // alignment

  function automatic void use_case_links(int mode);
    for (int k = 0; k < channels; k++) begin
      link_mode[k] = mode;
      expect_mode[k] = EXPECT_CASE;
    end
  endfunction

  function automatic void use_transparent_links();
    for (int k = 0; k < channels; k++) begin
      transparent_words(k);
      link_mode[k] = LINK_PERIODIC;
      expect_mode[k] = EXPECT_PERIODIC;
    end
  endfunction

  function automatic void allow_starts(logic [3:0] channels);
    for (int k = 0; k < channels; k++) monitor_allow[k] = channels[k];
  endfunction

  task automatic do_arm_alignment(input bit gapped, input longint start_edge = -1);
    gapped_sysref = gapped;
    for (int k = 0; k < channels; k++) begin
      running_at_arm[k] = monitor_running[k];
      starts_at_arm[k] = monitor_starts[k];
      monitor_checking[k] = 1'b0;
      monitor_keep[k] = 1'b0;
      monitor_allow[k] = 1'b0;
    end
    if (gapped) sysref_allowed_from = NEVER;
    register_write(ADDRESS_ALIGN_CONTROL, 32'h1, start_edge);
    arm_request_cycle = request_cycle;
    arm_ack_cycle = ack_cycle;
    arm_request_time = request_time;

    // the cycle in which tx_valid falls, for calibration
    arm_drop = -1;
    forever begin
      bit waiting;
      waiting = 1'b0;
      for (int k = 0; k < channels; k++) if (running_at_arm[k] && monitor_running[k]) waiting = 1'b1;
      if (!waiting || core_cycle > arm_ack_cycle + 16) break;
      @(posedge coreclk);
    end
    for (int k = 0; k < channels; k++) if (running_at_arm[k] && !monitor_running[k]) arm_drop = monitor_drop[k];
  endtask

  // Gapped SYSREF: the one edge that the top may take, on the grid, and the stream
  // start that goes with it.
  task automatic plan_sysref(input longint earliest = -1);
    longint edge_cycle;
    edge_cycle = arm_ack_cycle + 65;
    if (earliest > edge_cycle) edge_cycle = earliest;
    if (core_cycle + 4 > edge_cycle) edge_cycle = core_cycle + 4;
    edge_cycle = edge_cycle + modulo(sysref_phase - edge_cycle, 64);
    planned_sysref = edge_cycle;
    anchor_links();
    for (int k = 0; k < channels; k++) link_start[k] = edge_cycle + MULTIBLOCK_OFFSET + link_skew[k];
    sysref_allowed_from = edge_cycle;
  endtask

  function automatic bit started(int k);
    return monitor_starts[k] > starts_at_arm[k];
  endfunction

  task automatic do_finish_alignment(input logic [3:0] expected);
    longint deadline;
    longint first_min;
    longint first_max;
    longint sysref_cycle;
    longint drop;
    bit all_in;
    int latency;
    if (gapped_sysref) deadline = planned_sysref + release_delay + LATENCY + 24;
    else deadline = arm_ack_cycle + 130 + release_delay + LATENCY + 24;
    forever begin
      all_in = 1'b1;
      for (int k = 0; k < channels; k++) if (expected[k] && !started(k)) all_in = 1'b0;
      if (core_cycle >= deadline || (all_in && expected == 4'hf)) break;
      @(posedge coreclk);
    end
    first_min = NEVER;
    first_max = -1;
    for (int k = 0; k < channels; k++) begin
      if (expected[k] && !started(k)) report($sformatf("ch%0d: no tx_valid after the release", k));
      if (!expected[k] && started(k)) report($sformatf("ch%0d: tx_valid after a failed alignment", k));
      if (expected[k] && started(k)) begin
        if (monitor_first[k] < first_min) first_min = monitor_first[k];
        if (monitor_first[k] > first_max) first_max = monitor_first[k];
      end
    end
    drop = -1;
    for (int k = 0; k < channels; k++) begin
      if (running_at_arm[k]) begin
        if (monitor_drop[k] <= arm_request_cycle || monitor_drop[k] > arm_ack_cycle + 16)
          report($sformatf("ch%0d: tx_valid fell in cycle %0d, arm requested in %0d and acknowledged in %0d", k,
                           monitor_drop[k], arm_request_cycle, arm_ack_cycle));
        if (drop >= 0 && monitor_drop[k] != drop)
          report($sformatf("ch%0d: tx_valid fell in cycle %0d after the arm, another channel in %0d", k,
                           monitor_drop[k], drop));
        drop = monitor_drop[k];
      end
    end
    last_drop = drop;
    if (first_max < 0) return;
    if (gapped_sysref) begin
      sysref_cycle = planned_sysref;
    end else begin
      sysref_cycle = -1;
      foreach (sysref_edges[i]) begin
        if (first_min - release_delay - sysref_edges[i] >= 0 && first_min - release_delay - sysref_edges[i] < 64)
          sysref_cycle = sysref_edges[i];
      end
      if (sysref_cycle < 0) begin
        report($sformatf("first tx_valid in cycle %0d matches no SYSREF edge", first_min));
        return;
      end
      // The request reaches the port one register clock after it is raised.
      if (sysref_cycle < arm_request_cycle + 64 + 12)
        report($sformatf("SYSREF edge %0d taken less than 64 cycles after the arm (requested in %0d)", sysref_cycle,
                         arm_request_cycle));
    end
    last_sysref = sysref_cycle;
    for (int k = 0; k < channels; k++) begin
      if (expected[k] && started(k)) begin
        latency = int'(monitor_first[k] - sysref_cycle - release_delay);
        if (latency > worst_latency) worst_latency = latency;
        if (latency != LATENCY)
          report($sformatf("ch%0d: first tx_valid %0d cycles after the release register (SYSREF edge %0d), expected %0d",
                           k, latency, sysref_cycle, LATENCY));
        monitor_keep[k] = 1'b1;
      end
    end
    if (int'(first_max - first_min) > worst_spread) worst_spread = int'(first_max - first_min);
    if (first_max != first_min) report($sformatf("latency spread %0d cycles", first_max - first_min));
  endtask

  // a whole gapped alignment of the running configuration
  task automatic do_align_all(input logic [3:0] expected = 4'hf);
    do_arm_alignment(1'b1);
    plan_sysref();
    allow_starts(expected);
    do_finish_alignment(expected);
  endtask

  task automatic do_wait_words(input logic [3:0] channels, input longint count);
    longint deadline;
    bit done;
    deadline = core_cycle + count + 200;
    forever begin
      done = 1'b1;
      for (int k = 0; k < channels; k++) if (channels[k] && monitor_running[k] && monitor_words[k] < count) done = 1'b0;
      if (done) break;
      if (core_cycle > deadline) begin
        report("output words did not arrive");
        break;
      end
      @(posedge coreclk);
    end
  endtask

  task automatic do_wait_case_end();
    longint end_cycle;
    end_cycle = 0;
    for (int k = 0; k < channels; k++)
      if (monitor_first[k] + expect_length[k] > end_cycle) end_cycle = monitor_first[k] + expect_length[k];
    wait_until(end_cycle + 32);
  endtask

  // runs

  task automatic do_start_run();
    logic [31:0] value;
    for (int k = 0; k < channels; k++) begin
      rx_rst_n[k] = 1'b0;
      rx_valid[k] = 1'b0;
      rx_somb[k] = 1'b0;
      rx_data[k] = 64'h0;
      rxclk[k] = 1'b0;
      link_skew[k] = 2 * k;
      link_mode[k] = LINK_PERIODIC;
      link_start[k] = NEVER;
      link_valid_on[k] = 1'b1;
      link_phase_target[k] = random_phase();
      link_burst[k] = 0;
      link_gap_from[k] = NEVER;
      link_gap_to[k] = NEVER;
      stream_length[k] = 0;
      monitor_running[k] = 1'b0;
      monitor_checking[k] = 1'b0;
      monitor_keep[k] = 1'b0;
      monitor_allow[k] = 1'b0;
      monitor_first[k] = 0;
      monitor_drop[k] = 0;
      monitor_words[k] = 0;
      monitor_starts[k] = 0;
      window_length[k] = 0;
      window_count[k] = 0;
      expect_mode[k] = EXPECT_NONE;
      expect_length[k] = 0;
      expect_repeat[k] = -1;
      clip_limit[k] = 32'h7fff;
      enable_state[k] = 0;
      transparent_words(k);
      for (int j = 0; j < 3; j++) begin
        history_i[k][j] = 0;
        history_q[k][j] = 0;
      end
    end
    anchor_links();
    fork
      core_clock();
      register_clock();
      link_clock(0);
      link_clock(1);
      link_clock(2);
      link_clock(3);
    join_none
    wait_ps(20 * REG_PERIOD);
    fork
      begin
        @(posedge coreclk);
        core_rst_n <= 1'b1;
      end
      begin
        @(posedge regclk);
        reg_rst_n <= 1'b1;
      end
      begin
        @(posedge rxclk[0]);
        rx_rst_n[0] <= 1'b1;
      end
      begin
        @(posedge rxclk[1]);
        rx_rst_n[1] <= 1'b1;
      end
      begin
        @(posedge rxclk[2]);
        rx_rst_n[2] <= 1'b1;
      end
      begin
        @(posedge rxclk[3]);
        rx_rst_n[3] <= 1'b1;
      end
    join
    monitor_on = 1'b1;
    wait_cycles(8);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    register_read(ADDRESS_PARAMETERS, value);
    ngen = int'(value[3:0]);
    if (value[7:4] != 4'd4 || ngen < 2 || ngen > 4) fatal($sformatf("PARAMETERS reads %08h", value));
    load_pulses();
  endtask

  // Long procedures also run in a process of their own and are called through the
  // small wrappers below.
  localparam int DO_START_RUN = 1;
  localparam int DO_ARM = 2;
  localparam int DO_FINISH = 3;
  localparam int DO_ALIGN_ALL = 4;
  localparam int DO_WAIT_WORDS = 5;
  localparam int DO_WAIT_CASE_END = 6;
  localparam int DO_ALL_STATUS = 7;
  localparam int DO_CONFIGURE_CASE = 8;
  localparam int DO_CHECK_COUNTERS = 9;
  localparam int DO_RESET_VALUES = 10;
  localparam int DO_CASE_PULSES = 11;
  localparam int DO_WRITE_PULSES = 12;
  localparam int DO_REALIGN_TRANSPARENT = 13;
  localparam int DO_RUN_CASE = 14;
  int procedure_count = 0;
  int procedure_done = 0;
  int procedure_code = 0;
  longint procedure_argument [4];
  string procedure_text = "";

  task automatic procedure_engine();
    forever begin
      wait (procedure_count != procedure_done);
      case (procedure_code)
        DO_START_RUN: do_start_run();
        DO_ARM: do_arm_alignment(procedure_argument[0] != 0, procedure_argument[1]);
        DO_FINISH: do_finish_alignment(4'(procedure_argument[0]));
        DO_ALIGN_ALL: do_align_all(4'(procedure_argument[0]));
        DO_WAIT_WORDS: do_wait_words(4'(procedure_argument[0]), procedure_argument[1]);
        DO_WAIT_CASE_END: do_wait_case_end();
        DO_ALL_STATUS: do_expect_all_status(32'(procedure_argument[0]));
        DO_CONFIGURE_CASE: do_configure_case();
        DO_CHECK_COUNTERS: do_check_counters();
        DO_RESET_VALUES: do_check_reset_values();
        DO_CASE_PULSES: do_write_case_pulses(int'(procedure_argument[0]));
        DO_WRITE_PULSES: do_write_pulses(int'(procedure_argument[0]), int'(procedure_argument[1]),
                                         int'(procedure_argument[2]), int'(procedure_argument[3]));
        DO_REALIGN_TRANSPARENT: do_realign_transparent();
        DO_RUN_CASE: do_run_case(procedure_text, int'(procedure_argument[0]));
        default: fatal($sformatf("unknown procedure %0d", procedure_code));
      endcase
      procedure_done = procedure_count;
    end
  endtask

  task automatic procedure(input int code, input longint first = 0, input longint second = 0, input longint third = 0,
                           input longint fourth = 0);
    procedure_code = code;
    procedure_argument[0] = first;
    procedure_argument[1] = second;
    procedure_argument[2] = third;
    procedure_argument[3] = fourth;
    procedure_count = procedure_count + 1;
    wait (procedure_done == procedure_count);
  endtask

  task automatic start_run();
    procedure(DO_START_RUN);
  endtask

  task automatic arm_alignment(input bit gapped, input longint start_edge = -1);
    procedure(DO_ARM, gapped, start_edge);
  endtask

  task automatic finish_alignment(input logic [3:0] expected);
    procedure(DO_FINISH, expected);
  endtask

  task automatic align_all(input logic [3:0] expected = 4'hf);
    procedure(DO_ALIGN_ALL, expected);
  endtask

  task automatic wait_words(input logic [3:0] channels, input longint count);
    procedure(DO_WAIT_WORDS, channels, count);
  endtask

  task automatic wait_case_end();
    procedure(DO_WAIT_CASE_END);
  endtask

  task automatic expect_all_status(input logic [31:0] expected);
    procedure(DO_ALL_STATUS, expected);
  endtask

  task automatic configure_case();
    procedure(DO_CONFIGURE_CASE);
  endtask

  task automatic check_counters();
    procedure(DO_CHECK_COUNTERS);
  endtask

  task automatic check_reset_values();
    procedure(DO_RESET_VALUES);
  endtask

  task automatic write_case_pulses(input int bad_stage);
    procedure(DO_CASE_PULSES, bad_stage);
  endtask

  task automatic write_pulses(input int sram, input int bad, input int first, input int count);
    procedure(DO_WRITE_PULSES, sram, bad, first, count);
  endtask

  task automatic realign_transparent();
    procedure(DO_REALIGN_TRANSPARENT);
  endtask

  task automatic run_case(input string name, input int bad);
    procedure_text = name;
    procedure(DO_RUN_CASE, bad);
  endtask

  task automatic print_alignment_figures();
    $display("FIGURE release_latency_cycles %0d", worst_latency);
    $display("FIGURE latency_spread_cycles %0d", worst_spread);
  endtask

  // Alignment record of the skew runs, one ALIGN line per alignment and one WINDOW
  // line for the traffic checked after it
  longint record_compared = 0;
  int record_errors = 0;

  function automatic void print_alignment_record(int number);
    string line;
    line = $sformatf("ALIGN %0d stop %0d sysref %0d release %0d", number, last_drop, last_sysref,
                     last_sysref + release_delay);
    for (int k = 0; k < channels; k++)
      line = {line, $sformatf(" ch%0d %0d %0d %0d", k, link_skew[k], link_phase_target[k],
                              started(k) ? monitor_first[k] : -1)};
    $display("%s", line);
    record_compared = compared_words;
    record_errors = errors;
  endfunction

  function automatic void print_window_record(int number);
    longint fewest;
    fewest = NEVER;
    for (int k = 0; k < channels; k++) if (monitor_words[k] < fewest) fewest = monitor_words[k];
    $display("WINDOW %0d words %0d compared %0d errors %0d", number, fewest, compared_words - record_compared,
             errors - record_errors);
  endfunction

  // workload: sustained traffic on all four channels
  task automatic test_workload();
    real rate;
    real slowest;
    start_run();
    load_case("workload");
    write_case_pulses(0);
    use_case_links(LINK_STREAM);
    set_skews(0, 3, 6, 2);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    for (int k = 0; k < channels; k++) window_length[k] = expect_length[k];
    finish_alignment(4'hf);
    wait_case_end();
    slowest = 2.0;
    for (int k = 0; k < channels; k++) begin
      rate = 2.0 * real'(window_count[k]) / real'(expect_length[k]);
      if (rate < slowest) slowest = rate;
    end
    if (slowest < 2.0) report($sformatf("sustained rate %0.3f samples per cycle", slowest));
    check_counters();
    expect_all_status(RUNNING);
    $display("FIGURE samples_per_cycle %0.3f", slowest);
    print_alignment_figures();
  endtask

  // align_sweep: the arm at every phase of the SYSREF period
  task automatic test_align_sweep();
    bit covered [64];
    int count;
    int target;
    int phase;
    longint estimate;
    longint predicted;
    longint gap_min;
    longint gap_max;
    start_run();
    load_case("align");
    write_case_pulses(0);
    use_case_links(LINK_PERIODIC);
    set_skews(0, 6, 3, 1);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    print_alignment_record(0);
    wait_words(4'hf, 96);
    print_window_record(0);
    foreach (covered[i]) covered[i] = 1'b0;
    count = 0;
    estimate = -1;
    gap_min = NEVER;
    gap_max = -NEVER;
    for (int iteration = 0; iteration < 150 && count < 64; iteration++) begin
      target = int'(modulo(iteration * 37, 64));
      while (covered[target]) target = (target + 1) % 64;
      @(posedge regclk);
      predicted = reg_edge_time(reg_edge + 1) / core_period;
      if (estimate >= 0) sysref_phase = modulo(predicted + estimate - target, 64);
      sysref_allowed_from = core_cycle + 1;
      set_skews(iteration % 7, (iteration + 2) % 7, (iteration + 4) % 7, (iteration + 6) % 7);
      random_phases();
      arm_alignment(1'b0);
      allow_starts(4'hf);
      finish_alignment(4'hf);
      print_alignment_record(iteration + 1);
      if (last_drop < 0) fatal("no tx_valid fall after an arm in traffic");
      estimate = last_drop - arm_request_cycle;
      phase = int'(modulo(last_drop - sysref_phase, 64));
      if (!covered[phase]) count = count + 1;
      covered[phase] = 1'b1;
      if (last_sysref - last_drop < gap_min) gap_min = last_sysref - last_drop;
      if (last_sysref - last_drop > gap_max) gap_max = last_sysref - last_drop;
      wait_words(4'hf, 96);
      print_window_record(iteration + 1);
      if (iteration % 4 == 3) expect_all_status(RUNNING);
    end
    if (count < 64) report($sformatf("the arm reached only %0d of 64 SYSREF phases", count));
    // One fixed wait after the arm: the edge taken lies within one SYSREF period.
    if (gap_max - gap_min > 63)
      report($sformatf("SYSREF edge taken %0d to %0d cycles after tx_valid fell", gap_min, gap_max));
    $display("arm phases covered %0d, SYSREF edge %0d to %0d cycles after the stop", count, gap_min, gap_max);
    expect_all_status(RUNNING);
    print_alignment_figures();
  endtask

  // realign: links up to 6 link clock cycles apart, drifting in phase
  bit drift_on = 1'b0;

  task automatic phase_drift();
    forever begin
      wait_cycles(48);
      if (drift_on) begin
        for (int k = 0; k < channels; k++) begin
          longint next;
          next = link_phase_target[k] + 2 * longint'(random_below(41) - 20);
          if (next < 101) next = 101;
          if (next > 713) next = 713;
          link_phase_target[k] = next;
        end
      end
    end
  endtask

  task automatic test_realign();
    int skews [8][4];
    skews = '{'{0, 6, 3, 1}, '{6, 0, 2, 5}, '{3, 3, 3, 3}, '{0, 1, 2, 6}, '{5, 6, 0, 4}, '{2, 4, 6, 0},
              '{6, 5, 4, 0}, '{1, 0, 6, 6}};
    start_run();
    fork
      phase_drift();
    join_none
    load_case("align");
    write_case_pulses(0);
    use_case_links(LINK_PERIODIC);
    set_skews(skews[0][0], skews[0][1], skews[0][2], skews[0][3]);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    print_alignment_record(0);
    drift_on = 1'b1;
    wait_words(4'hf, 320);
    print_window_record(0);
    for (int iteration = 1; iteration < 2 * channels; iteration++) begin
      drift_on = 1'b0;
      sysref_allowed_from = core_cycle + 1;
      if (iteration % 2 == 0) sysref_phase = random_below(64);
      set_skews(skews[iteration][0], skews[iteration][1], skews[iteration][2], skews[iteration][3]);
      random_phases();
      arm_alignment(iteration == 4);
      if (iteration == 4) plan_sysref();
      allow_starts(4'hf);
      finish_alignment(4'hf);
      print_alignment_record(iteration);
      drift_on = 1'b1;
      wait_words(4'hf, 320);
      print_window_record(iteration);
      expect_all_status(RUNNING);
    end
    drift_on = 1'b0;
    print_alignment_figures();
  endtask

  // reset_core: core reset alone in traffic, register values, an access across the reset
  task automatic test_reset_core();
    logic [31:0] value;
    longint ack_at;
    bit done;
    start_run();
    load_case("align");
    write_case_pulses(0);
    use_case_links(LINK_PERIODIC);
    set_skews(1, 4, 0, 6);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 120);

    // minimum reset in traffic, an access in the first register cycle after it
    core_reset(16);
    expect_register(channel_address(0, CLIP_LIMIT), 32'h7fff, "ch0 CLIP_LIMIT after core reset");
    for (int k = 0; k < channels; k++) if (monitor_running[k]) report($sformatf("ch%0d still running after core reset", k));
    check_reset_values();

    // an access that starts during a long reset completes after it, on the reset values
    fork
      core_reset(400);
      begin
        wait_cycles(40);
        register_write(channel_address(1, ENABLE), 32'h2);
        ack_at = ack_cycle;
      end
    join
    if (ack_at <= core_reset_release) report($sformatf("write acknowledged in cycle %0d during core reset (until %0d)",
                                                       ack_at, core_reset_release));
    expect_register(channel_address(1, ENABLE), 32'h2, "ch1 ENABLE written across core reset");
    fork
      core_reset(400);
      begin
        wait_cycles(40);
        register_read(channel_address(1, ENABLE), value);
        ack_at = ack_cycle;
      end
    join
    if (ack_at <= core_reset_release) report($sformatf("read acknowledged in cycle %0d during core reset (until %0d)",
                                                       ack_at, core_reset_release));
    if (value !== 32'h0) report($sformatf("ch1 ENABLE read across core reset: %08h, expected the reset value 0", value));

    // A write held over a core reset and abandoned by a register reset 16 to 55 core
    // cycles after the core reset ends, one cycle further each time, so that the held
    // request is taken just before, during and after its withdrawal. The write takes
    // place with its own data or not at all.
    for (int gap = 16; gap < 56; gap++) begin
      logic [31:0] written;
      longint first_edge;
      written = 32'h0001_2300 + 32'(gap);
      fork
        begin
          @(posedge regclk);
          first_edge = reg_edge;
          wait_cycles(57 - gap);
          core_reset(40);
          while (reg_edge < first_edge + 7) @(posedge regclk);
          register_reset(16);
        end
        begin
          wait (core_rst_n === 1'b0);
          register_access(1'b1, channel_address(2, STAGE1_CONFIG), written, value, done);
        end
      join
      register_read(channel_address(2, STAGE1_CONFIG), value);
      if (value !== 32'h7fff && value !== written)
        report($sformatf("ch2 STAGE1_CONFIG %08h after a write abandoned %0d cycles after core reset, expected %08h or 7fff",
                         value, gap, written));
    end
    expect_all_status(32'h0);

    // alignment after reset with the reset configuration
    use_transparent_links();
    align_all();
    wait_words(4'hf, 80);
    expect_all_status(RUNNING);

    // and with the case configuration again
    load_case("align");
    use_case_links(LINK_PERIODIC);
    set_skews(6, 2, 5, 0);
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 256);
    expect_all_status(RUNNING);
    print_alignment_figures();
  endtask

  // reset_link: each link reset alone in traffic
  task automatic test_reset_link();
    start_run();
    load_case("align");
    write_case_pulses(0);
    use_case_links(LINK_PERIODIC);
    set_skews(0, 2, 4, 6);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 100);
    for (int k = 0; k < channels; k++) begin
      link_reset(k, 16);
      expect_status(k, LINK_RESET);
      if (monitor_running[k]) report($sformatf("ch%0d still running after its link reset", k));
      for (int other = 0; other < channels; other++) if (other != k) expect_status(other, RUNNING);
      register_write(channel_address(k, STATUS), LINK_RESET);
      expect_status(k, 32'h0);
      wait_cycles(60);
      set_skews((k + 3) % 7, (k + 6) % 7, k % 7, (k + 1) % 7);
      random_phases();
      align_all();
      wait_words(4'hf, 160);
      expect_all_status(RUNNING);
    end
    print_alignment_figures();
  endtask

  // reset_reg: register reset alone in traffic, idle and during an access
  task automatic test_reset_reg();
    logic [31:0] ignored;
    bit done;
    start_run();
    use_transparent_links();
    set_skews(3, 0, 6, 1);
    random_phases();
    align_all();
    wait_words(4'hf, 64);

    register_reset(16);
    expect_register(ADDRESS_ID, ID_VALUE, "ID in the first cycle after register reset", 32'hffff_ffff,
                    reg_reset_release_edge);
    for (int offset = 0; offset < 2 * channels + 1; offset++) begin
      fork
        register_access(offset % 2 == 0, ADDRESS_ALIGN_DELAYS, DELAYS_RESET, ignored, done);
        begin
          @(posedge regclk);
          repeat (offset) @(posedge regclk);
          register_reset(16);
        end
      join
      expect_register(ADDRESS_ALIGN_DELAYS, DELAYS_RESET, "ALIGN_DELAYS in the first cycle after register reset",
                      32'hffff_ffff, reg_reset_release_edge);
      expect_register(ADDRESS_ID, ID_VALUE, "ID after register reset");
    end
    wait_cycles(40);
    for (int k = 0; k < channels; k++) if (!monitor_running[k]) report($sformatf("ch%0d stopped by register reset", k));
    expect_all_status(RUNNING);
    print_alignment_figures();
  endtask

  // reset_all: every reset at its minimum length, together, from a random state
  task automatic random_start_state();
    logic [31:0] value;
    int steps;
    monitor_relaxed = 1'b1;
    steps = 1 + random_below(4);
    for (int step = 0; step < steps; step++) begin
      case (random_below(6))
        0: wait_cycles(random_below(150));
        1: register_read(channel_address(random_below(4), random_below(8)), value);
        2: register_write(channel_address(random_below(4), ENABLE), 32'(random_below(4)));
        3: register_write(channel_address(random_below(4), STATUS), 32'h1ff);
        4: begin
          set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
          random_phases();
          register_read(pulse_address(random_below(4 * ngen), random_below(64)), value);
        end
        default: begin
          sysref_allowed_from = random_below(2) ? core_cycle : NEVER;
          register_write(ADDRESS_ALIGN_CONTROL, 32'h1);
        end
      endcase
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] ignored;
    bit done;
    longint round_trip;
    longint arm_offset;
    longint offset;
    int kind;
    int positions;
    start_run();
    use_transparent_links();
    random_phases();
    align_all();
    wait_words(4'hf, 32);
    register_write(ADDRESS_ALIGN_DELAYS, DELAYS_RESET);
    round_trip = ack_cycle - request_cycle;
    align_all();
    arm_offset = last_drop - arm_request_cycle;
    wait_words(4'hf, 32);
    positions = int'(round_trip) + 3;
    $display("register round trip %0d core cycles, arm to tx_valid fall %0d", round_trip, arm_offset);
    for (int iteration = 0; iteration < positions + 20; iteration++) begin
      kind = iteration < positions ? 0 : 1;
      offset = kind == 0 ? iteration : arm_offset - 8 + (iteration - positions);
      random_start_state();
      fork
        begin
          if (kind == 0) register_access(iteration % 2, ADDRESS_ALIGN_DELAYS, DELAYS_RESET, ignored, done);
          else register_access(1'b1, ADDRESS_ALIGN_CONTROL, 32'h1, ignored, done);
        end
        begin
          @(posedge regclk);
          wait_cycles(offset < 1 ? 1 : offset);
          all_resets();
        end
      join
      expect_status(iteration % 4, 32'h0, 32'hffff_ffff, reg_reset_release_edge);
      monitor_relaxed = 1'b0;
      for (int k = 0; k < channels; k++) monitor_keep[k] = 1'b0;
      wait_cycles(2);
      for (int k = 0; k < channels; k++) if (monitor_running[k]) report($sformatf("ch%0d still running after the resets", k));
      use_transparent_links();
      set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
      align_all();
      wait_words(4'hf, 48);
      expect_status((iteration + 1) % 4, RUNNING);
    end
    expect_all_status(RUNNING);
    print_alignment_figures();
  endtask

  // arm_phase: arm and each single-domain reset at every phase of the buffer pointers
  longint write_reference [4];
  longint read_reference = 0;

  task automatic note_pointers();
    for (int k = 0; k < channels; k++) write_reference[k] = last_sysref + MULTIBLOCK_OFFSET + link_skew[k] + 1;
    read_reference = last_sysref + release_delay + 1;
  endtask

  task automatic do_realign_transparent();
    set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
    random_phases();
    do_align_all();
    note_pointers();
    do_wait_words(4'hf, 32);
  endtask

  task automatic test_arm_phase();
    bit covered [16];
    int count;
    int phase;
    int k;
    longint estimate;
    longint predicted;
    start_run();
    use_transparent_links();
    realign_transparent();
    realign_transparent();
    estimate = last_drop - arm_request_cycle;

    // arm at every write pointer phase of link 0
    foreach (covered[i]) covered[i] = 1'b0;
    count = 0;
    for (int iteration = 0; iteration < 48 && count < 16; iteration++) begin
      int target;
      target = (iteration * 5) % 16;
      while (covered[target]) target = (target + 1) % 16;
      for (int tries = 0; tries < 32; tries++) begin
        @(posedge regclk);
        predicted = reg_edge_time(reg_edge + 1) / core_period + estimate;
        if (modulo(predicted - write_reference[0], 16) == target) break;
      end
      k = iteration % 4;
      set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
      arm_alignment(1'b1);
      expect_status(k, 32'h0);
      plan_sysref();
      allow_starts(4'hf);
      finish_alignment(4'hf);
      if (last_drop < 0) fatal("no tx_valid fall after an arm in traffic");
      estimate = last_drop - arm_request_cycle;
      phase = int'(modulo(last_drop - write_reference[0], 16));
      if (!covered[phase]) count = count + 1;
      covered[phase] = 1'b1;
      note_pointers();
      wait_words(4'hf, 32);
      expect_all_status(RUNNING);
    end
    if (count < 16) report($sformatf("the arm reached only %0d of 16 pointer phases", count));
    $display("arm pointer phases covered %0d", count);

    // link reset at every write pointer phase
    for (int target = 0; target < 4 * channels; target++) begin
      k = target % 4;
      forever begin
        @(posedge rxclk[k]);
        if (modulo(core_cycle + 1 - write_reference[k], 16) == target) break;
      end
      rx_rst_n[k] <= 1'b0;
      monitor_keep[k] = 1'b0;
      monitor_checking[k] = 1'b0;
      repeat (16) @(posedge rxclk[k]);
      rx_rst_n[k] <= 1'b1;
      expect_status(k, LINK_RESET);
      for (int other = 0; other < channels; other++) if (other != k && !monitor_running[other])
        report($sformatf("ch%0d stopped by the link reset of ch%0d", other, k));
      realign_transparent();
      expect_status(k, RUNNING);
    end

    // core reset at every read pointer phase
    for (int target = 0; target < 4 * channels; target++) begin
      forever begin
        @(posedge coreclk);
        if (modulo(core_cycle + 1 - read_reference, 16) == target) break;
      end
      core_reset(16);
      expect_status(target % 4, 32'h0);
      realign_transparent();
      expect_status(target % 4, RUNNING);
    end

    // register reset, which leaves the channels running
    for (int iteration = 0; iteration < channels; iteration++) begin
      wait_cycles(random_below(40));
      register_reset(16);
      expect_status(iteration, RUNNING, 32'hffff_ffff, reg_reset_release_edge);
    end
    expect_all_status(RUNNING);
    print_alignment_figures();
  endtask

  // registers: map, pulse memories, refused accesses, counters, re-arm
  function automatic logic [20:0] pattern(int sram, int word);
    logic [20:0] value;
    value = 21'(mix64(sram * 64 + word));
    return value;
  endfunction

  function automatic int first_peak(int k, int threshold, int from_pair);
    longint magnitude [3];
    longint limit;
    int samples;
    limit = longint'(threshold) * longint'(threshold);
    samples = 2 * stream_length[k];
    for (int s = 2 * from_pair; s + 1 < samples; s++) begin
      for (int j = 0; j < 3; j++) begin
        longint i;
        longint q;
        logic [63:0] word;
        int index;
        index = s - 1 + j;
        i = 0;
        q = 0;
        if (index >= 0) begin
          word = stream_words[k][index / 2];
          i = longint'($signed(word[32 * (index % 2) +: 16]));
          q = longint'($signed(word[32 * (index % 2) + 16 +: 16]));
        end
        magnitude[j] = i * i + q * q;
      end
      if (magnitude[1] > limit && magnitude[1] > magnitude[0] && magnitude[1] >= magnitude[2]) return s / 2;
    end
    return -1;
  endfunction

  // The register clock edge on which a write must be raised so that it takes effect
  // in a given core cycle, from the arm's measured effect on tx_valid.
  longint write_effect = 0;

  function automatic longint effect_cycle(longint edge_number);
    return (reg_edge_time(edge_number) + REG_PERIOD) / core_period + write_effect;
  endfunction

  task automatic calibrate_write_effect();
    if (arm_drop < 0) fatal("no tx_valid fall to calibrate the register write on");
    write_effect = arm_drop - (arm_request_time + REG_PERIOD) / core_period;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [10];
    int sram;
    int peak;
    longint target;
    longint edge_number;
    longint clear_request;
    longint clear_ack;
    longint first_edge;
    longint low;
    longint high;
    start_run();
    check_reset_values();

    // unmapped addresses and read-only registers
    unmapped = '{12'h004, 12'h00f, 12'h0ff, 12'h107, 12'h10f, 12'h13f, 12'h140, 12'h1ff, 12'h7ff, 12'hfff};
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");
    if (4 * ngen < 32) expect_register(pulse_address(4 * ngen, 0), 32'h0, "address past the pulse memories");
    register_write(12'h107, 32'hffff_ffff);
    expect_register(12'h107, 32'h0, "unmapped address after a write");
    register_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_write(ADDRESS_PARAMETERS, 32'h0);
    expect_register(ADDRESS_PARAMETERS, 32'h40 | 32'(ngen), "PARAMETERS after a write");

    // field widths
    register_write(ADDRESS_ALIGN_DELAYS, 32'hffff_ffff);
    expect_register(ADDRESS_ALIGN_DELAYS, 32'h0000_ffff, "ALIGN_DELAYS");
    register_write(ADDRESS_ALIGN_DELAYS, 32'h0000_1234);
    expect_register(ADDRESS_ALIGN_DELAYS, 32'h0000_1234, "ALIGN_DELAYS");
    register_write(ADDRESS_ALIGN_DELAYS, DELAYS_RESET);
    for (int k = 0; k < channels; k++) begin
      register_write(channel_address(k, ENABLE), 32'hffff_fffc);
      expect_register(channel_address(k, ENABLE), 32'h0, $sformatf("ch%0d ENABLE", k));
      register_write(channel_address(k, STAGE1_CONFIG), 32'hffff_ffff);
      expect_register(channel_address(k, STAGE1_CONFIG), 32'h0003_7fff, $sformatf("ch%0d STAGE1_CONFIG", k));
      register_write(channel_address(k, STAGE1_CONFIG), 32'h0002_5555 + k);
      register_write(channel_address(k, STAGE2_CONFIG), 32'hffff_ffff);
      expect_register(channel_address(k, STAGE2_CONFIG), 32'h0003_7fff, $sformatf("ch%0d STAGE2_CONFIG", k));
      register_write(channel_address(k, STAGE2_CONFIG), 32'h0001_2aaa + k);
      register_write(channel_address(k, CLIP_LIMIT), 32'hffff_ffff);
      expect_register(channel_address(k, CLIP_LIMIT), 32'h0000_ffff, $sformatf("ch%0d CLIP_LIMIT", k));
      register_write(channel_address(k, CLIP_LIMIT), 32'h0000_1357 + k);
    end
    for (int k = 0; k < channels; k++) begin
      expect_register(channel_address(k, STAGE1_CONFIG), 32'h0002_5555 + k, $sformatf("ch%0d STAGE1_CONFIG", k));
      expect_register(channel_address(k, STAGE2_CONFIG), 32'h0001_2aaa + k, $sformatf("ch%0d STAGE2_CONFIG", k));
      expect_register(channel_address(k, CLIP_LIMIT), 32'h0000_1357 + k, $sformatf("ch%0d CLIP_LIMIT", k));
      register_write(channel_address(k, ENABLE), 32'h3);
      expect_register(channel_address(k, ENABLE), 32'h3, $sformatf("ch%0d ENABLE", k));
      register_write(channel_address(k, ENABLE), 32'h0);
    end

    // pulse memories: every word of every SRAM
    for (int g = 0; g < 4 * ngen; g++)
      for (int w = 0; w < period; w++) register_write(pulse_address(g, w), {11'h7ff, pattern(g, w)});
    for (int g = 0; g < 4 * ngen; g++)
      for (int w = 0; w < period; w++)
        expect_register(pulse_address(g, w), {11'h0, pattern(g, w)}, $sformatf("pulse memory %0d word %0d", g, w));

    // refused accesses while a stage is enabled
    sram = ngen;
    write_enable(1, 1);
    register_write(channel_address(1, STAGE1_CONFIG), 32'h0000_1234);
    expect_register(channel_address(1, STAGE1_CONFIG), 32'h0002_5556, "ch1 STAGE1_CONFIG written while enabled");
    expect_status(1, REFUSED);
    register_write(channel_address(1, STATUS), 32'h0000_00ff);
    expect_status(1, REFUSED);
    register_write(channel_address(1, STATUS), REFUSED);
    expect_status(1, 32'h0);
    register_write(channel_address(1, STAGE2_CONFIG), 32'h0000_4321);
    expect_register(channel_address(1, STAGE2_CONFIG), 32'h0000_4321, "ch1 STAGE2_CONFIG with stage 2 disabled");
    expect_status(1, 32'h0);
    expect_register(pulse_address(sram, 5), 32'h0, "stage 1 pulse memory read while enabled");
    expect_status(1, REFUSED);
    register_write(channel_address(1, STATUS), REFUSED);
    register_write(pulse_address(sram, 5), 32'h0000_0000);
    expect_status(1, REFUSED);
    register_write(channel_address(1, STATUS), REFUSED);
    expect_register(pulse_address(sram + stage1_generators(), 6), {11'h0, pattern(sram + stage1_generators(), 6)},
                    "stage 2 pulse memory with stage 2 disabled");
    write_enable(1, 2);
    register_write(channel_address(1, STAGE2_CONFIG), 32'h0000_1111);
    expect_register(channel_address(1, STAGE2_CONFIG), 32'h0000_4321, "ch1 STAGE2_CONFIG written while enabled");
    expect_register(pulse_address(sram + stage1_generators(), 6), 32'h0, "stage 2 pulse memory read while enabled");
    expect_status(1, REFUSED);
    register_write(channel_address(1, STATUS), REFUSED);
    expect_register(pulse_address(sram, 5), {11'h0, pattern(sram, 5)}, "stage 1 pulse memory after a refused write");
    write_enable(1, 0);
    expect_status(1, 32'h0);

    // ALIGN_CONTROL, and an arm during alignment
    load_case("align");
    write_case_pulses(0);
    use_case_links(LINK_PERIODIC);
    set_skews(0, 5, 2, 6);
    random_phases();
    arm_alignment(1'b1);
    expect_register(ADDRESS_ALIGN_CONTROL, 32'h1, "ALIGN_CONTROL while armed");
    configure_case();
    sysref_phase = modulo(core_cycle + 70, 64);
    anchor_links();
    sysref_allowed_from = core_cycle + 70;
    first_edge = core_cycle + 70;
    arm_alignment(1'b0);
    allow_starts(4'hf);
    finish_alignment(4'hf);
    if (last_sysref == first_edge) report("an arm during alignment did not start the sequence again");
    expect_register(ADDRESS_ALIGN_CONTROL, 32'h0, "ALIGN_CONTROL after the release");
    wait_words(4'hf, 200);

    // refused configuration while running
    register_write(channel_address(0, CLIP_LIMIT), 32'h0000_1234);
    expect_register(channel_address(0, CLIP_LIMIT), 32'(case_config[0][4]), "ch0 CLIP_LIMIT written while running");
    expect_status(0, RUNNING | REFUSED);
    register_write(channel_address(0, STAGE1_CONFIG), 32'h0000_1234);
    expect_register(channel_address(0, STAGE1_CONFIG), 32'(case_config[0][0] | (case_config[0][2] << 16)),
                    "ch0 STAGE1_CONFIG written while enabled");
    register_write(channel_address(0, STATUS), REFUSED);
    expect_status(0, RUNNING);

    // the delays are read at the arm
    arm_alignment(1'b1);
    register_write(ADDRESS_ALIGN_DELAYS, 32'h0000_2909);
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 64);
    set_skews(1, 5, 2, 6);
    arm_alignment(1'b1);
    release_delay = 41;
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 64);
    register_write(ADDRESS_ALIGN_DELAYS, DELAYS_RESET);
    arm_alignment(1'b1);
    release_delay = 40;
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 64);

    // An access to a stage that was disabled two cycles after a peak was allocated,
    // so that the generator may still be busy. The access must complete normally.
    arm_alignment(1'b1);
    calibrate_write_effect();
    peak = first_peak(0, case_config[0][0], 70);
    if (peak < 0) fatal("align case has no stage 1 peak in ch0");
    edge_number = reg_edge + 2;
    do begin
      edge_number = edge_number + 1;
      target = effect_cycle(edge_number) - 9 - peak - release_delay;
    end while (target < arm_ack_cycle + 66 || target < core_cycle + 8);
    sysref_phase = modulo(target, 64);
    plan_sysref(target);
    if (planned_sysref != target) fatal("SYSREF edge for the busy-generator access not placed");
    allow_starts(4'hf);
    expect_mode[0] = EXPECT_NONE;
    register_write(channel_address(0, ENABLE), 32'h2, edge_number);
    enable_state[0] = 2;
    expect_register(pulse_address(0, 16 * case_config[0][2]), {11'h0, pulse_good[16 * case_config[0][2]]},
                    "pulse memory access after disabling a busy stage");
    $display("pulse memory access after the disable: requested in cycle %0d, acknowledged in %0d", request_cycle,
             ack_cycle);
    finish_alignment(4'hf);
    expect_status(0, RUNNING);
    write_enable(0, case_config[0][5]);

    // counter clear against increment: every word of ch3 clips both samples
    arm_alignment(1'b1);
    write_enable(3, 0);
    write_clip_limit(3, 32'h1000);
    loud_words(3);
    expect_mode[3] = EXPECT_SATURATED;
    register_write(channel_address(3, CLIP_COUNT), 32'h0);
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'h8, 60);
    register_read(channel_address(3, CLIP_COUNT), value);
    if (value[0] != 1'b0 || value == 0 || value > 2 * (ack_cycle - monitor_first[3] + 4))
      report($sformatf("ch3 CLIP_COUNT %0d after %0d clipped words", value, ack_cycle - monitor_first[3]));
    register_write(channel_address(3, CLIP_COUNT), 32'h0);
    clear_request = request_cycle;
    clear_ack = ack_cycle;
    wait_cycles(100);
    arm_alignment(1'b1);
    wait_cycles(30);
    register_read(channel_address(3, CLIP_COUNT), value);
    low = 2 * (monitor_drop[3] - clear_ack - 4);
    high = 2 * (monitor_drop[3] - clear_request + 4);
    if (value[0] != 1'b0 || value < low || value > high)
      report($sformatf("ch3 CLIP_COUNT %0d after a clear, expected an even count in %0d..%0d", value, low, high));
    register_write(channel_address(3, CLIP_COUNT), 32'h5);
    expect_register(channel_address(3, CLIP_COUNT), 32'h0, "ch3 CLIP_COUNT after a write");
    register_write(channel_address(0, DROP_COUNT), 32'h5);
    expect_register(channel_address(0, DROP_COUNT), 32'h0, "ch0 DROP_COUNT after a write");
    print_alignment_figures();
  endtask

  // reload: stage 1 of ch2 disabled two cycles after a peak is allocated, reloaded and
  // enabled again in the quiet stretch; its pulse must still run to its end. The run
  // goes on with the re-enable case, because the bench is held to twelve runs.
  task automatic test_reload();
    int channel;
    int peak;
    int next_peak;
    int used;
    int unused;
    longint target;
    longint edge_number;
    longint enable_limit;
    start_run();
    load_case("reload");
    channel = 2;
    write_case_pulses(0);
    use_transparent_links();
    random_phases();
    align_all();
    wait_words(4'hf, 32);
    use_case_links(LINK_STREAM);
    set_skews(2, 6, 0, 4);
    arm_alignment(1'b1);
    calibrate_write_effect();
    configure_case();
    peak = first_peak(channel, case_config[channel][0], 0);
    next_peak = first_peak(channel, case_config[channel][0], peak + 2);
    if (peak < 0 || next_peak < peak + 400) fatal($sformatf("reload ch%0d: peaks in pairs %0d and %0d", channel, peak,
                                                           next_peak));
    edge_number = reg_edge + 2;
    do begin
      edge_number = edge_number + 1;
      target = effect_cycle(edge_number) - 9 - peak - release_delay;
    end while (target < arm_ack_cycle + 66 || target < core_cycle + 8);
    sysref_phase = modulo(target, 64);
    plan_sysref(target);
    if (planned_sysref != target) fatal("SYSREF edge for the reload not placed");
    allow_starts(4'hf);
    for (int k = 0; k < channels; k++) window_length[k] = expect_length[k];
    register_write(channel_address(channel, ENABLE), 32'(case_config[channel][5] & 2), edge_number);
    $display("stage 1 of ch%0d disabled from cycle %0d, peak allocated in cycle %0d", channel, effect_cycle(edge_number),
             planned_sysref + release_delay + 7 + peak);

    // reload: the word of the running shape again, and a new word in a shape not in use
    used = case_config[channel][2];
    unused = (used + 2) % 4;
    for (int i = 0; i < stage1_generators(); i++) begin
      write_pulses(channel * ngen + i, 0, 16 * used + 8, 1);
      register_write(pulse_address(channel * ngen + i, 16 * unused + 3), {11'h0, pattern(i, 3)});
    end
    register_write(channel_address(channel, ENABLE), 32'(case_config[channel][5]));
    enable_limit = planned_sysref + release_delay + 2 + next_peak - 12;
    if (ack_cycle > enable_limit) report($sformatf("stage enabled again in cycle %0d, later than cycle %0d", ack_cycle,
                                                   enable_limit));
    finish_alignment(4'hf);
    wait_case_end();
    check_counters();
    expect_all_status(RUNNING);
    write_enable(channel, 0);
    for (int i = 0; i < stage1_generators(); i++) begin
      expect_register(pulse_address(channel * ngen + i, 16 * used + 8), {11'h0, pulse_good[16 * used + 8]},
                      "reloaded pulse word");
      expect_register(pulse_address(channel * ngen + i, 16 * unused + 3), {11'h0, pattern(i, 3)}, "reloaded pulse word");
    end
    reenable_case();
    print_alignment_figures();
  endtask

  // reenable: each channel disables one stage while a peak is in its detector and
  // enables it again in traffic, in the cycles that the case gives
  int reenable_stage [4];
  longint reenable_disable [4];
  longint reenable_enable [4];

  // The write is raised on a register clock edge after a stretched low phase, so
  // that it takes effect in the given core cycle. The effect is calibrated on the
  // last arm, as for the reload, and the ENABLE path may be a cycle shorter or longer.
  // The case is built to give the same output with each event a cycle early or late.
  task automatic timed_enable_write(int k, int value, longint cycle);
    longint wanted;
    longint edge_number;
    wanted = (cycle - write_effect) * core_period + core_period / 3 - REG_PERIOD;
    if (modulo(wanted, 2) == 0) wanted = wanted + 1;
    edge_number = reg_edge + 2;
    if (reg_edge_time(edge_number) > wanted)
      fatal($sformatf("ch%0d ENABLE write for cycle %0d can no longer be placed", k, cycle));
    while (reg_edge_time(edge_number + 1) <= wanted) edge_number = edge_number + 1;
    stretch_ps = wanted - reg_edge_time(edge_number);
    stretch_edge = edge_number;
    register_write(channel_address(k, ENABLE), 32'(value), edge_number);
    enable_state[k] = value;
    if (effect_cycle(edge_number) != cycle)
      report($sformatf("ch%0d ENABLE write placed for cycle %0d, not %0d", k, effect_cycle(edge_number), cycle));
  endtask

  task automatic load_reenable_events();
    int count;
    read_words({case_folder, "/reenable_events.hex"}, count);
    if (count != 3 * channels) fatal($sformatf("reenable_events.hex has %0d values, expected %0d", count, 3 * channels));
    for (int k = 0; k < channels; k++) begin
      reenable_stage[k] = int'(load_buffer[3 * k][31:0]);
      reenable_disable[k] = longint'(load_buffer[3 * k + 1][31:0]);
      reenable_enable[k] = longint'(load_buffer[3 * k + 2][31:0]);
      if (reenable_stage[k] < 1 || reenable_stage[k] > 2 || reenable_enable[k] <= reenable_disable[k])
        fatal($sformatf("reenable_events.hex: ch%0d stage bit %0d, cycles %0d and %0d", k, reenable_stage[k],
                        reenable_disable[k], reenable_enable[k]));
    end
  endtask

  // A disabled stage's pulse memory is served, and no access is refused.
  task automatic check_disabled_stages(longint release_cycle);
    for (int k = 0; k < channels; k++) begin
      int generator;
      int word;
      if (core_cycle < release_cycle + reenable_disable[k]) continue;
      if (core_cycle >= release_cycle + reenable_enable[k]) continue;
      generator = k * ngen + (reenable_stage[k] == 1 ? 0 : stage1_generators());
      word = 16 * case_config[k][reenable_stage[k] + 1];
      expect_register(channel_address(k, ENABLE), 32'(case_config[k][5] & ~reenable_stage[k]),
                      $sformatf("ch%0d ENABLE while disabled", k));
      expect_register(pulse_address(generator, word), {11'h0, pulse_good[word]},
                      $sformatf("ch%0d pulse memory %0d read while its stage is disabled", k, generator));
      expect_status(k, RUNNING);
      $display("ch%0d: ENABLE, pulse memory %0d and STATUS read with stage %0d disabled", k, generator,
               reenable_stage[k]);
    end
  endtask

  task automatic reenable_case();
    longint release_cycle;
    longint cycles [8];
    int order [8];
    int events;
    load_case("reenable");
    load_reenable_events();
    use_case_links(LINK_STREAM);
    set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
    random_phases();
    arm_alignment(1'b1);
    calibrate_write_effect();
    for (int k = 0; k < channels; k++) if (enable_state[k] != 0) write_enable(k, 0);
    write_case_pulses(0);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    release_cycle = planned_sysref + release_delay;

    // writes in time order, even index disable, odd index enable
    events = 2 * channels;
    for (int j = 0; j < events; j++) begin
      int k;
      k = j / 2;
      cycles[j] = j % 2 == 0 ? reenable_disable[k] : reenable_enable[k];
      order[j] = j;
      for (int i = j; i > 0 && cycles[order[i]] < cycles[order[i - 1]]; i--) begin
        int swap;
        swap = order[i];
        order[i] = order[i - 1];
        order[i - 1] = swap;
      end
    end
    for (int j = 0; j < events; j++) begin
      int k;
      int value;
      k = order[j] / 2;
      value = case_config[k][5];
      if (order[j] % 2 == 0) value = value & ~reenable_stage[k];
      timed_enable_write(k, value, release_cycle + cycles[order[j]]);
      if (order[j] % 2 == 0) $display("ch%0d stage %0d disabled in cycle %0d after the release", k, reenable_stage[k],
                                      cycles[order[j]]);
      else $display("ch%0d stage %0d enabled in cycle %0d after the release", k, reenable_stage[k], cycles[order[j]]);
      if (j + 1 < events && cycles[order[j + 1]] - cycles[order[j]] > 700) check_disabled_stages(release_cycle);
    end

    wait_case_end();
    check_counters();
    expect_all_status(RUNNING);
    for (int k = 0; k < channels; k++)
      expect_register(channel_address(k, ENABLE), 32'(case_config[k][5]), $sformatf("ch%0d ENABLE", k));
  endtask

  task automatic test_reenable();
    start_run();
    use_transparent_links();
    random_phases();
    align_all();
    wait_words(4'hf, 32);
    reenable_case();
    print_alignment_figures();
  endtask

  // errors: link and buffer errors, releases with no open, parity, drops, saturation

  // A case with pulse words of bad parity in one stage (bad 1 or 2). Stage 1 uses the
  // case's own expected stream. For stage 2 there is none, so only STATUS is checked.
  task automatic do_run_case(input string name, input int bad);
    load_case(name);
    use_case_links(LINK_STREAM);
    if (bad == 2) for (int k = 0; k < channels; k++) expect_mode[k] = EXPECT_NONE;
    set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
    random_phases();
    do_arm_alignment(1'b1);
    for (int k = 0; k < channels; k++) if (enable_state[k] != 0) write_enable(k, 0);
    do_write_case_pulses(bad);
    do_configure_case();
    plan_sysref();
    allow_starts(4'hf);
    do_finish_alignment(4'hf);
    do_wait_case_end();
    if (bad != 2) do_check_counters();
    for (int k = 0; k < channels; k++)
      expect_status(k, RUNNING | (bad == 1 ? PARITY1 : 32'h0) | (bad == 2 ? PARITY2 : 32'h0));

    // parity errors stay until cleared
    if (bad != 0) begin
      for (int k = 0; k < channels; k++) begin
        register_write(channel_address(k, STATUS), PARITY1 | PARITY2);
        expect_status(k, RUNNING);
      end
    end
  endtask

  task automatic test_errors();
    int late;
    int early;
    int uncleared;
    int normal;
    logic [31:0] no_open_delays [3];
    no_open_delays = '{32'h0000_143c, 32'h0000_0000, 32'h0000_2828};
    start_run();
    use_transparent_links();
    random_phases();
    for (int k = 0; k < channels; k++) begin
      late = k;
      early = (k + 1) % 4;
      normal = (k + 2) % 4;
      uncleared = (k + 3) % 4;

      // one alignment: a late link, a link 8 cycles early that overflows before the
      // release, a link held in reset across the arm, and one good link
      link_skew[late] = 11;
      link_skew[early] = -8;
      link_skew[normal] = random_below(7);
      link_skew[uncleared] = random_below(7);
      anchor_links();
      monitor_keep[uncleared] = 1'b0;
      @(posedge rxclk[uncleared]);
      rx_rst_n[uncleared] <= 1'b0;
      wait_cycles(20);
      align_all(4'(1 << normal));
      @(posedge rxclk[uncleared]);
      rx_rst_n[uncleared] <= 1'b1;
      expect_status(late, LATE_LINK);
      expect_status(early, OVERFLOW);
      // Whether the late-link and link-reset bits are set as well is left open.
      expect_status(uncleared, NOT_CLEARED, ~(LATE_LINK | LINK_RESET));
      expect_status(normal, RUNNING);
      wait_words(4'(1 << normal), 64);

      // underflow: the good link stops sending
      monitor_keep[normal] = 1'b0;
      monitor_checking[normal] = 1'b0;
      link_valid_on[normal] = 1'b0;
      wait_cycles(40);
      link_valid_on[normal] = 1'b1;
      if (monitor_running[normal]) report($sformatf("ch%0d still running after an underflow", normal));
      expect_status(normal, UNDERFLOW);

      // overflow while running: a burst of link clock edges
      set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
      align_all();
      wait_words(4'hf, 64);
      monitor_keep[k] = 1'b0;
      monitor_checking[k] = 1'b0;
      link_burst[k] = 32;
      wait_cycles(60);
      if (monitor_running[k]) report($sformatf("ch%0d still running after an overflow", k));
      expect_status(k, OVERFLOW);
      for (int other = 0; other < channels; other++) if (other != k) expect_status(other, RUNNING);
    end
    align_all();
    wait_words(4'hf, 64);
    expect_all_status(RUNNING);

    // releases with no open before them
    // Every buffer is still held at the release, so every channel reports a late link.
    foreach (no_open_delays[i]) begin
      $display("release with no open, ALIGN_DELAYS %08h", no_open_delays[i]);
      register_write(ADDRESS_ALIGN_DELAYS, no_open_delays[i]);
      release_delay = int'(no_open_delays[i][15:8]);
      align_all(4'h0);
      expect_register(ADDRESS_ALIGN_CONTROL, 32'h0, "ALIGN_CONTROL after a release with no open");
      expect_all_status(LATE_LINK);
    end
    register_write(ADDRESS_ALIGN_DELAYS, DELAYS_RESET);
    release_delay = 40;
    align_all();
    wait_words(4'hf, 64);
    expect_all_status(RUNNING);

    // early links that pause with the buffer full
    // Each link fills all 16 entries before the release and then sends no valid word
    // until the reads have begun. No word finds a buffer full, so every channel runs,
    // and its output lacks the 10 words of the pause.
    arm_alignment(1'b1);
    set_skews(-6, -7, -5, -6);
    plan_sysref();
    for (int k = 0; k < channels; k++) begin
      link_gap_from[k] = link_start[k] + 16;
      link_gap_to[k] = link_start[k] + 26;
      for (int n = 0; n < 96; n++) expect_words[k][n] = {1'b0, periodic_words[k][modulo(n < 16 ? n : n + 10, 64)]};
      expect_length[k] = 96;
      expect_repeat[k] = -1;
      expect_mode[k] = EXPECT_CASE;
    end
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_words(4'hf, 96);
    expect_all_status(RUNNING);
    for (int k = 0; k < channels; k++) begin
      link_gap_from[k] = NEVER;
      link_gap_to[k] = NEVER;
      expect_mode[k] = EXPECT_PERIODIC;
    end

    // dropped peaks, parity errors, saturation
    run_case("errors", 0);
    run_case("errors_bad", 1);
    run_case("errors", 2);
    run_case("saturation", 0);
    print_alignment_figures();
  endtask

  // With the stages disabled a channel is its inter-sample bound and final clip alone.
  // We compute them here as the design plan gives them (Inter-sample prediction and
  // final clip), from zero history, for a channel's stream words and the zeros after.
  localparam int MODEL_OFFSET = 8;
  longint model_i [2 * MAX_WORDS + 32];
  longint model_q [2 * MAX_WORDS + 32];
  longint model_bound [2 * MAX_WORDS + 32];
  longint model_window [2 * MAX_WORDS + 32];
  longint clip_total [4];

  function automatic longint magnitude_bound(longint i, longint q);
    longint high;
    longint low;
    longint best;
    i = i < 0 ? -i - 1 : i;
    q = q < 0 ? -q - 1 : q;
    high = i > q ? i : q;
    low = i > q ? q : i;
    best = 128 * high + 16 * low;
    if (121 * high + 45 * low > best) best = 121 * high + 45 * low;
    if (106 * high + 76 * low > best) best = 106 * high + 76 * low;
    return (best >> 7) + 4;
  endfunction

  task automatic clip_expectation(int k, longint limit);
    int samples;
    longint largest;
    longint shifted;
    longint shift;
    longint gain;
    longint value [2];
    bit clipped;
    logic [64:0] word;
    samples = 2 * stream_length[k];
    for (int n = 0; n < 2 * MAX_WORDS + 32; n++) begin
      model_i[n] = 0;
      model_q[n] = 0;
      model_window[n] = 0;
    end
    for (int n = 0; n < samples; n++) begin
      model_i[n + MODEL_OFFSET] = longint'($signed(stream_words[k][n / 2][32 * (n % 2) +: 16]));
      model_q[n + MODEL_OFFSET] = longint'($signed(stream_words[k][n / 2][32 * (n % 2) + 16 +: 16]));
    end
    for (int n = 0; n < samples + 3 * MODEL_OFFSET; n++) model_bound[n] = magnitude_bound(model_i[n], model_q[n]);
    for (int n = 1; n < samples + 3 * MODEL_OFFSET - 2; n++)
      model_window[n] = 9 * (model_bound[n] + model_bound[n + 1]) + model_bound[n - 1] + model_bound[n + 2];
    // The zero words after the stream can still be clipped, through their windows.
    clip_total[k] = 0;
    for (int j = 0; j < stream_length[k] + 4; j++) begin
      word = 65'h0;
      for (int lane = 0; lane < 2; lane++) begin
        int n;
        n = 2 * j + lane + MODEL_OFFSET;
        largest = 16 * model_bound[n];
        for (int back = -2; back <= 1; back++) if (model_window[n + back] > largest) largest = model_window[n + back];
        value[0] = model_i[n];
        value[1] = model_q[n];
        clipped = largest > 16 * limit;
        if (clipped) begin
          shifted = largest;
          shift = 0;
          while (shifted < (64'd1 << 20)) begin
            shifted = shifted << 1;
            shift = shift + 1;
          end
          gain = ((limit * ((64'd1 << 24) / (257 + ((shifted >> 12) & 255)))) << shift) >> 16;
          for (int part = 0; part < 2; part++) value[part] = (value[part] * gain + (value[part] < 0 ? 65535 : 0)) >>> 16;
          clip_total[k] = clip_total[k] + 1;
          word[64] = 1'b1;
        end
        word[32 * lane +: 16] = 16'(value[0]);
        word[32 * lane + 16 +: 16] = 16'(value[1]);
      end
      expect_words[k][j] = word;
    end
    expect_length[k] = stream_length[k] + 4;
    expect_repeat[k] = -1;
  endtask

  // random words at a spread of levels, with the most negative value now and then
  // Low levels keep every window below 1024, down to the zero window of 80.
  function automatic void clip_stream(int k, int words, bit low = 1'b0);
    int levels [6];
    if (low) levels = '{0, 3, 12, 30, 50, 90};
    else levels = '{1500, 6000, 12000, 20000, 28000, 32767};
    for (int j = 0; j < words; j++) begin
      logic [63:0] word;
      int level;
      level = levels[random_below(6)];
      for (int part = 0; part < channels; part++) begin
        word[16 * part +: 16] = 16'(random_below(2 * level + 1) - level);
        if (!low && random_below(32) == 0) word[16 * part +: 16] = 16'h8000;
      end
      stream_words[k][j] = word;
    end
    stream_length[k] = words;
  endfunction

  // boundary: directed peaks across and inside pairs and at the stream start
  task automatic test_boundary();
    longint limits [4];
    longint low_limits [4];
    limits = '{3000, 9000, 17000, 26000};
    low_limits = '{5, 24, 40, 56};
    start_run();
    load_case("boundary");
    write_case_pulses(0);
    use_case_links(LINK_STREAM);
    set_skews(5, 0, 3, 6);
    random_phases();
    arm_alignment(1'b1);
    configure_case();
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_case_end();
    check_counters();
    expect_all_status(RUNNING);

    // final clip alone, at four limits
    arm_alignment(1'b1);
    for (int k = 0; k < channels; k++) begin
      write_enable(k, 0);
      write_clip_limit(k, limits[k]);
      register_write(channel_address(k, CLIP_COUNT), 32'h0);
      clip_stream(k, 1024);
      clip_expectation(k, limits[k]);
      link_mode[k] = LINK_STREAM;
      expect_mode[k] = EXPECT_CASE;
    end
    set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_case_end();
    for (int k = 0; k < channels; k++)
      expect_register(channel_address(k, CLIP_COUNT), 32'(clip_total[k]), $sformatf("ch%0d CLIP_COUNT", k));
    expect_all_status(RUNNING);

    // final clip alone, at limits below 64
    // They clip small windows, whose leading zeros (9 to 14) the limits above never reach.
    arm_alignment(1'b1);
    for (int k = 0; k < channels; k++) begin
      write_clip_limit(k, low_limits[k]);
      register_write(channel_address(k, CLIP_COUNT), 32'h0);
      clip_stream(k, 512, 1'b1);
      clip_expectation(k, low_limits[k]);
      link_mode[k] = LINK_STREAM;
      expect_mode[k] = EXPECT_CASE;
    end
    set_skews(random_below(7), random_below(7), random_below(7), random_below(7));
    plan_sysref();
    allow_starts(4'hf);
    finish_alignment(4'hf);
    wait_case_end();
    for (int k = 0; k < channels; k++)
      expect_register(channel_address(k, CLIP_COUNT), 32'(clip_total[k]), $sformatf("ch%0d CLIP_COUNT", k));
    expect_all_status(RUNNING);

    // low levels and thresholds
    run_case("low_level", 0);

    // peaks at the stream start, with pulse taps on the samples before it
    load_good_pulses("pulses_step.hex");
    run_case("stream_start", 0);
    print_alignment_figures();
  endtask

  // main

  initial begin
    real period_ns;
    longint seed;
    longint limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = longint'(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) random_state = mix64(seed) | 64'h1;
    for (int i = 0; i < test_name.len(); i++) random_state = mix64(random_state + test_name[i]) | 64'h1;
    case (test_name)
      "workload": limit_us = 100;
      "registers": limit_us = 400;
      default: limit_us = 300;
    endcase
    fork
      begin
        wait_ps(limit_us * 1000000);
        fatal($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
      end
    join_none
    $display("test %s, core clock period %0d ps", test_name, core_period);
    fork
      register_engine();
      procedure_engine();
    join_none
    case (test_name)
      "workload": test_workload();
      "align_sweep": test_align_sweep();
      "realign": test_realign();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_reg": test_reset_reg();
      "reset_all": test_reset_all();
      "arm_phase": test_arm_phase();
      "registers": test_registers();
      "reload": test_reload();
      "reenable": test_reenable();
      "errors": test_errors();
      "boundary": test_boundary();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    $display("%0d core cycles, %0d output words compared, %0d checked against the clip limit, %0d errors", core_cycle,
             compared_words, checked_words, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

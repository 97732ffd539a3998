`timescale 1ns/1ps
// Four-state reset check of cfr_top: no control output is unknown after the resets
module cfr_reset_x_tb;

  localparam int CORE_PERIOD = 814;
  localparam int REG_PERIOD = 10000;
  localparam int RESET_CYCLES = 16;
  localparam longint RELEASE_TIME = 200_000;
  localparam int LATE_CYCLES = 64;
  localparam int ACK_LIMIT = 64;
  localparam int LIST_LENGTH = 256;

  // ports
  logic coreclk = 1'b0;
  logic regclk = 1'b0;
  logic rxclk0 = 1'b0;
  logic rxclk1 = 1'b0;
  logic rxclk2 = 1'b0;
  logic rxclk3 = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic rx0_rst_n = 1'b1;
  logic rx1_rst_n = 1'b1;
  logic rx2_rst_n = 1'b1;
  logic rx3_rst_n = 1'b1;
  logic sysref = 1'b0;
  logic [63:0] rx0_data = 64'h0123_4567_89ab_cdef;
  logic [63:0] rx1_data = 64'h1234_5678_9abc_def0;
  logic [63:0] rx2_data = 64'h2345_6789_abcd_ef01;
  logic [63:0] rx3_data = 64'h3456_789a_bcde_f012;
  logic rx0_valid = 1'b1;
  logic rx1_valid = 1'b1;
  logic rx2_valid = 1'b1;
  logic rx3_valid = 1'b1;
  logic rx0_somb = 1'b0;
  logic rx1_somb = 1'b0;
  logic rx2_somb = 1'b0;
  logic rx3_somb = 1'b0;
  wire [63:0] tx0_data;
  wire [63:0] tx1_data;
  wire [63:0] tx2_data;
  wire [63:0] tx3_data;
  wire tx0_valid;
  wire tx1_valid;
  wire tx2_valid;
  wire tx3_valid;
  wire tx0_sat;
  wire tx1_sat;
  wire tx2_sat;
  wire tx3_sat;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = 10'h000;
  wire [9:0] scan_out;

  cfr_top dut (
    .rxclk0(rxclk0),
    .rx0_rst_n(rx0_rst_n),
    .rx0_data(rx0_data),
    .rx0_valid(rx0_valid),
    .rx0_somb(rx0_somb),
    .rxclk1(rxclk1),
    .rx1_rst_n(rx1_rst_n),
    .rx1_data(rx1_data),
    .rx1_valid(rx1_valid),
    .rx1_somb(rx1_somb),
    .rxclk2(rxclk2),
    .rx2_rst_n(rx2_rst_n),
    .rx2_data(rx2_data),
    .rx2_valid(rx2_valid),
    .rx2_somb(rx2_somb),
    .rxclk3(rxclk3),
    .rx3_rst_n(rx3_rst_n),
    .rx3_data(rx3_data),
    .rx3_valid(rx3_valid),
    .rx3_somb(rx3_somb),
    .tx0_data(tx0_data),
    .tx0_valid(tx0_valid),
    .tx0_sat(tx0_sat),
    .tx1_data(tx1_data),
    .tx1_valid(tx1_valid),
    .tx1_sat(tx1_sat),
    .tx2_data(tx2_data),
    .tx2_valid(tx2_valid),
    .tx2_sat(tx2_sat),
    .tx3_data(tx3_data),
    .tx3_valid(tx3_valid),
    .tx3_sat(tx3_sat),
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

  // clocks
  // The link clocks run a few picoseconds apart from the core clock and from each
  // other, so every crossing sees a drifting phase.
  always #(CORE_PERIOD / 2000.0) coreclk = ~coreclk;

  initial begin
    #0.001;
    forever #(REG_PERIOD / 2000.0) regclk = ~regclk;
  end

  initial begin
    #0.103;
    forever #0.406 rxclk0 = ~rxclk0;
  end

  initial begin
    #0.311;
    forever #0.408 rxclk1 = ~rxclk1;
  end

  initial begin
    #0.509;
    forever #0.409 rxclk2 = ~rxclk2;
  end

  initial begin
    #0.701;
    forever #0.411 rxclk3 = ~rxclk3;
  end

  // check state
  string skip = "";
  int reset_cycles = RESET_CYCLES;
  int unknown_count = 0;
  int checked_count = 0;
  bit monitor_on = 1'b0;
  string reported [LIST_LENGTH];
  int reported_count = 0;

  function automatic bit already_reported(string name);
    for (int i = 0; i < reported_count; i++)
      if (reported[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  // Every unknown counts, but each signal is printed once outside a check point.
  function automatic void check(string point, bit verbose, string name, bit unknown, string value);
    string mark;
    mark = "";
    if (unknown) mark = "  <- UNKNOWN";
    checked_count = checked_count + 1;
    if (unknown) unknown_count = unknown_count + 1;
    if (verbose) begin
      $display("  %-8s %-36s %s%s", point, name, value, mark);
    end else if (unknown && !already_reported(name)) begin
      $display("  %-8s %-36s %s  <- UNKNOWN at %0t ps", point, name, value, $time);
      if (reported_count < LIST_LENGTH) begin
        reported[reported_count] = name;
        reported_count = reported_count + 1;
      end
    end
  endfunction

`define CHECK(signal) \
    check(point, verbose, `"signal`", ^(signal) === 1'bx, $sformatf("%h", signal));

  // Data that only has a meaning while its qualifier is high
`define CHECK_WHEN(qualifier, signal) \
    if (qualifier === 1'b1) check(point, verbose, `"signal`", ^(signal) === 1'bx, $sformatf("%h", signal));

  // Partition ports, from the partition port table
`define CHECK_CHANNEL(instance) \
    `CHECK(dut.instance.core_rst_n) \
    `CHECK(dut.instance.align_arm) \
    `CHECK(dut.instance.align_open) \
    `CHECK(dut.instance.align_release) \
    `CHECK(dut.instance.cfg_stage_enable) \
    `CHECK(dut.instance.cfg_stage1_threshold) \
    `CHECK(dut.instance.cfg_stage1_shape) \
    `CHECK(dut.instance.cfg_stage2_threshold) \
    `CHECK(dut.instance.cfg_stage2_shape) \
    `CHECK(dut.instance.cfg_clip_limit) \
    `CHECK(dut.instance.tx_valid) \
    `CHECK(dut.instance.tx_sat) \
    `CHECK(dut.instance.stat_running) \
    `CHECK(dut.instance.stat_event) \
    `CHECK(dut.instance.stat_parity_error) \
    `CHECK(dut.instance.stat_peak_drop) \
    `CHECK(dut.instance.stat_clip_count) \
    `CHECK(dut.instance.stat_gen_busy) \
    `CHECK(dut.instance.pm_read) \
    `CHECK(dut.instance.scan_out) \
    for (int i = 0; i < $bits(dut.instance.pm_read); i++) \
      if (dut.instance.pm_read[i] === 1'b1) \
        check(point, verbose, $sformatf(`"dut.instance.pm_addr[%0d]`", i), \
              ^dut.instance.pm_addr[6 * i +: 6] === 1'bx, $sformatf("%h", dut.instance.pm_addr[6 * i +: 6]));

  // control outputs
  task automatic check_outputs(input string point, input bit verbose);
    if (verbose) $display("check point %s at %0t ps", point, $time);

    // top ports
    `CHECK(tx0_valid)
    `CHECK(tx1_valid)
    `CHECK(tx2_valid)
    `CHECK(tx3_valid)
    `CHECK(tx0_sat)
    `CHECK(tx1_sat)
    `CHECK(tx2_sat)
    `CHECK(tx3_sat)
    `CHECK(reg_ack)
    `CHECK(scan_out)
    `CHECK_WHEN(tx0_valid, tx0_data)
    `CHECK_WHEN(tx1_valid, tx1_data)
    `CHECK_WHEN(tx2_valid, tx2_data)
    `CHECK_WHEN(tx3_valid, tx3_data)
    `CHECK_WHEN(reg_ack, reg_rdata)

    // partition ports
    `CHECK_CHANNEL(u_ch0)
    `CHECK_CHANNEL(u_ch1)
    `CHECK_CHANNEL(u_ch2)
    `CHECK_CHANNEL(u_ch3)
  endtask

  // every core cycle between the first and the last check point
  always @(negedge coreclk)
    if (monitor_on) check_outputs("monitor", 1'b0);

  // register reads
  task automatic register_read(input logic [11:0] address, output bit acknowledged);
    int waited;
    @(posedge regclk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge regclk);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    acknowledged = reg_ack === 1'b1;
    if (!acknowledged) begin
      $display("  read     %03h no acknowledge in %0d register cycles, reg_ack %b", address, ACK_LIMIT, reg_ack);
      unknown_count = unknown_count + 1;
    end else if (^reg_rdata === 1'bx) begin
      $display("  read     %03h = %h  <- UNKNOWN", address, reg_rdata);
      unknown_count = unknown_count + 1;
    end else begin
      $display("  read     %03h = %h", address, reg_rdata);
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge regclk);
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
  endtask

  // Every register the resets define, status and counters included. We stop at the
  // first access that is not acknowledged, since the port serves no other after it.
  task automatic read_map();
    logic [11:0] addresses [$];
    bit acknowledged;
    addresses.push_back(12'h002);
    addresses.push_back(12'h003);
    for (int k = 0; k < 4; k++)
      for (int offset = 0; offset < 7; offset++)
        addresses.push_back(12'h100 + 12'(16 * k + offset));
    foreach (addresses[i]) begin
      register_read(addresses[i], acknowledged);
      if (!acknowledged) break;
    end
  endtask

  // Each reset is asserted for exactly reset_cycles edges of its own clock, timed so
  // that all six are released within one register clock cycle of each other.
  function automatic real reset_start(int period);
    longint start;
    start = RELEASE_TIME - longint'(reset_cycles + 1) * period;
    return start > 0 ? start / 1000.0 : 0.0;
  endfunction

  // sequence
  initial begin
    void'($value$plusargs("skip=%s", skip));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("resets held for %0d cycles of their own clocks", reset_cycles);
    if (skip != "") $display("reset %s is not asserted", skip);
    if (skip != "" && skip != "core_rst_n" && skip != "reg_rst_n" && skip != "rx0_rst_n" &&
        skip != "rx1_rst_n" && skip != "rx2_rst_n" && skip != "rx3_rst_n") begin
      $display("RESET X CHECK FAIL: no reset named %s", skip);
      $finish;
    end

    fork
      if (skip != "core_rst_n") begin
        #(reset_start(CORE_PERIOD));
        @(posedge coreclk) core_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge coreclk);
        core_rst_n <= 1'b1;
      end
      if (skip != "reg_rst_n") begin
        #(reset_start(REG_PERIOD));
        @(posedge regclk) reg_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge regclk);
        reg_rst_n <= 1'b1;
      end
      if (skip != "rx0_rst_n") begin
        #(reset_start(CORE_PERIOD));
        @(posedge rxclk0) rx0_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge rxclk0);
        rx0_rst_n <= 1'b1;
      end
      if (skip != "rx1_rst_n") begin
        #(reset_start(CORE_PERIOD));
        @(posedge rxclk1) rx1_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge rxclk1);
        rx1_rst_n <= 1'b1;
      end
      if (skip != "rx2_rst_n") begin
        #(reset_start(CORE_PERIOD));
        @(posedge rxclk2) rx2_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge rxclk2);
        rx2_rst_n <= 1'b1;
      end
      if (skip != "rx3_rst_n") begin
        #(reset_start(CORE_PERIOD));
        @(posedge rxclk3) rx3_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge rxclk3);
        rx3_rst_n <= 1'b1;
      end
    join
    $display("resets released by %0t ps", $time);

    @(negedge coreclk);
    check_outputs("release", 1'b1);
    monitor_on = 1'b1;

    repeat (LATE_CYCLES) @(negedge coreclk);
    check_outputs("late", 1'b1);

    $display("register map after reset");
    read_map();

    @(negedge coreclk);
    monitor_on = 1'b0;
    check_outputs("end", 1'b1);

    $display("%0d values checked, %0d unknown", checked_count, unknown_count);
    if (unknown_count == 0) $display("RESET X CHECK PASS");
    else $display("RESET X CHECK FAIL");
    $finish;
  end

  initial begin
    #50000;
    $display("RESET X CHECK FAIL: time-out at %0t ps", $time);
    $finish;
  end

endmodule

// The kit has no simulation model of its clock-gate cell, so this one follows the
// cell's Liberty state table: the enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// Spindletree-CFR top: four channel partitions, the register port and bridge,
// the core-domain register map, SYSREF alignment, clip counters and pulse SRAMs.
module cfr_top (
  input  wire        rxclk0,
  input  wire        rx0_rst_n,
  input  wire [63:0] rx0_data,
  input  wire        rx0_valid,
  input  wire        rx0_somb,
  input  wire        rxclk1,
  input  wire        rx1_rst_n,
  input  wire [63:0] rx1_data,
  input  wire        rx1_valid,
  input  wire        rx1_somb,
  input  wire        rxclk2,
  input  wire        rx2_rst_n,
  input  wire [63:0] rx2_data,
  input  wire        rx2_valid,
  input  wire        rx2_somb,
  input  wire        rxclk3,
  input  wire        rx3_rst_n,
  input  wire [63:0] rx3_data,
  input  wire        rx3_valid,
  input  wire        rx3_somb,
  output wire [63:0] tx0_data,
  output wire        tx0_valid,
  output wire        tx0_sat,
  output wire [63:0] tx1_data,
  output wire        tx1_valid,
  output wire        tx1_sat,
  output wire [63:0] tx2_data,
  output wire        tx2_valid,
  output wire        tx2_sat,
  output wire [63:0] tx3_data,
  output wire        tx3_valid,
  output wire        tx3_sat,
  input  wire        coreclk,
  input  wire        core_rst_n,
  input  wire        sysref,
  input  wire        regclk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  localparam NGEN = 2;
  localparam MEMORIES = 4 * NGEN;

  // Scan chains. Chains 0 to 3 are the link chains of partitions 0 to 3.
  // Chains 4 to 7 each run through core chain 1 to 4 of partitions 0, 1, 2
  // and 3 in series. Chain 8 (core clock) and chain 9 (register clock) hold
  // the top's own flops and are stitched at insertion, tied low until then.
  wire [4:0] ch0_scan_out;
  wire [4:0] ch1_scan_out;
  wire [4:0] ch2_scan_out;
  wire [4:0] ch3_scan_out;
  assign scan_out[0] = ch0_scan_out[0];
  assign scan_out[1] = ch1_scan_out[0];
  assign scan_out[2] = ch2_scan_out[0];
  assign scan_out[3] = ch3_scan_out[0];
  assign scan_out[7:4] = ch3_scan_out[4:1];
  assign scan_out[9:8] = 2'd0;

  // resets
  wire core_reset_n;
  wire reg_reset_n;

  cfr_reset_sync u_core_reset_sync (
    .clk       (coreclk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  cfr_reset_sync u_reg_reset_sync (
    .clk       (regclk),
    .scan_mode (scan_mode),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_n)
  );

  // Core reset copies. The synchronizer drives only these seven registers: one
  // each for the register map, the bridge and the alignment, and one at the foot
  // of each channel column. Driven from the synchronizer itself, the register
  // map's reset met a core cycle by 1.6 ps (top-route-6). Each load takes the
  // reset through one copy, so the units leave reset in the same order as they
  // did from the synchronizer, and the bridge's hold-off ends in the same cycle
  // relative to the register map. The copies are equal, so keep stops synthesis
  // from merging them.
  reg map_reset_n;
  reg bridge_reset_n;
  reg align_reset_n;

  (* keep *)
  always @(posedge coreclk)
    map_reset_n <= core_reset_n;

  (* keep *)
  always @(posedge coreclk)
    bridge_reset_n <= core_reset_n;

  (* keep *)
  always @(posedge coreclk)
    align_reset_n <= core_reset_n;

  // Each column's copy resets its channel's reset register and its pulse
  // memories' reset registers. The channel's reset register drives that
  // channel's registers in the top (channel registers, clip count, generator
  // busy bits) and its partition, so these leave reset one cycle after the
  // register map, the bridge and the alignment, together with the pulse
  // memories, and one cycle before the partition's own registers.
  wire [3:0] column_reset_n;
  wire [3:0] region_reset_n;

  genvar region;
  generate
    for (region = 0; region < 4; region = region + 1) begin : reset_region
      reg column_n;
      reg reset_n;

      (* keep *)
      always @(posedge coreclk)
        column_n <= core_reset_n;

      (* keep *)
      always @(posedge coreclk)
        reset_n <= column_n;

      assign column_reset_n[region] = column_n;
      assign region_reset_n[region] = reset_n;
    end
  endgenerate

  // register port and bridge
  wire bridge_start;
  wire bridge_ready;
  wire bridge_done;
  wire access_write;
  wire [11:0] access_addr;
  wire [31:0] access_wdata;
  wire command_valid;
  wire command_write;
  wire [11:0] command_addr;
  wire [31:0] command_wdata;
  wire response_valid;
  wire [31:0] response_data;

  cfr_reg_port u_reg_port (
    .regclk       (regclk),
    .rst_n        (reg_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .bridge_ready (bridge_ready),
    .bridge_done  (bridge_done),
    .bridge_start (bridge_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata)
  );

  cfr_reg_bridge u_reg_bridge (
    .regclk         (regclk),
    .reg_rst_n      (reg_reset_n),
    .start          (bridge_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .ready          (bridge_ready),
    .done           (bridge_done),
    .read_data      (reg_rdata),
    .coreclk        (coreclk),
    .core_rst_n     (bridge_reset_n),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // register map
  wire arm_request;
  wire [7:0] open_delay;
  wire [7:0] release_delay;
  wire align_arm;
  wire align_open;
  wire align_release;
  wire align_pending;
  wire [3:0] clip_clear;
  wire [127:0] clip_count;
  wire [3:0] stat_running;
  wire [19:0] stat_event;
  wire [7:0] stat_parity_error;
  wire [7:0] stat_peak_drop;
  wire [7:0] stat_clip_count;
  wire [MEMORIES-1:0] stat_gen_busy;
  wire [7:0] cfg_stage_enable;
  wire [59:0] cfg_stage1_threshold;
  wire [7:0] cfg_stage1_shape;
  wire [59:0] cfg_stage2_threshold;
  wire [7:0] cfg_stage2_shape;
  wire [63:0] cfg_clip_limit;
  wire [MEMORIES-1:0] memory_access;
  wire [3:0] column_write;
  wire [6*4-1:0] column_addr;
  wire [21*4-1:0] column_data;
  wire [MEMORIES-1:0] pm_read;
  wire [6*MEMORIES-1:0] pm_addr;
  wire [21*MEMORIES-1:0] pm_data;
  wire [21*MEMORIES-1:0] memory_read_data;

  cfr_core_regs #(.NGEN(NGEN)) u_core_regs (
    .coreclk              (coreclk),
    .rst_n                (map_reset_n),
    .channel_rst_n        (region_reset_n),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_addr         (command_addr),
    .command_wdata        (command_wdata),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .arm_request          (arm_request),
    .open_delay           (open_delay),
    .release_delay        (release_delay),
    .align_arm            (align_arm),
    .align_pending        (align_pending),
    .clip_clear           (clip_clear),
    .clip_count           (clip_count),
    .stat_running         (stat_running),
    .stat_event           (stat_event),
    .stat_parity_error    (stat_parity_error),
    .stat_peak_drop       (stat_peak_drop),
    .stat_gen_busy        (stat_gen_busy),
    .cfg_stage_enable     (cfg_stage_enable),
    .cfg_stage1_threshold (cfg_stage1_threshold),
    .cfg_stage1_shape     (cfg_stage1_shape),
    .cfg_stage2_threshold (cfg_stage2_threshold),
    .cfg_stage2_shape     (cfg_stage2_shape),
    .cfg_clip_limit       (cfg_clip_limit),
    .memory_access        (memory_access),
    .column_write         (column_write),
    .column_addr          (column_addr),
    .column_data          (column_data),
    .memory_read_data     (memory_read_data)
  );

  // alignment
  cfr_sysref_align u_sysref_align (
    .coreclk       (coreclk),
    .rst_n         (align_reset_n),
    .sysref        (sysref),
    .arm_request   (arm_request),
    .open_delay    (open_delay),
    .release_delay (release_delay),
    .align_arm     (align_arm),
    .align_open    (align_open),
    .align_release (align_release),
    .align_pending (align_pending)
  );

  // clip counters
  cfr_clip_counters u_clip_counters (
    .coreclk         (coreclk),
    .channel_rst_n   (region_reset_n),
    .stat_clip_count (stat_clip_count),
    .clear           (clip_clear),
    .clip_count      (clip_count)
  );

  // Pulse SRAMs, g = k * NGEN + i for generator i of channel k
  genvar g;
  generate
    for (g = 0; g < MEMORIES; g = g + 1) begin : pulse_memory
      cfr_pulse_ram u_pulse_ram (
        .coreclk        (coreclk),
        .rst_n          (column_reset_n[g / NGEN]),
        .generator_read (pm_read[g]),
        .generator_addr (pm_addr[6*g +: 6]),
        .access_enable  (memory_access[g]),
        .access_write   (column_write[g / NGEN]),
        .access_addr    (column_addr[6*(g / NGEN) +: 6]),
        .access_data    (column_data[21*(g / NGEN) +: 21]),
        .read_data      (pm_data[21*g +: 21]),
        .access_read_data (memory_read_data[21*g +: 21])
      );
    end
  endgenerate

  // channel partitions

  cfr_channel u_ch0 (
    .rxclk                (rxclk0),
    .rx_rst_n             (rx0_rst_n),
    .rx_data              (rx0_data),
    .rx_valid             (rx0_valid),
    .rx_somb              (rx0_somb),
    .tx_data              (tx0_data),
    .tx_valid             (tx0_valid),
    .tx_sat               (tx0_sat),
    .coreclk              (coreclk),
    .core_rst_n           (region_reset_n[0]),
    .align_arm            (align_arm),
    .align_open           (align_open),
    .align_release        (align_release),
    .cfg_stage_enable     (cfg_stage_enable[1:0]),
    .cfg_stage1_threshold (cfg_stage1_threshold[14:0]),
    .cfg_stage1_shape     (cfg_stage1_shape[1:0]),
    .cfg_stage2_threshold (cfg_stage2_threshold[14:0]),
    .cfg_stage2_shape     (cfg_stage2_shape[1:0]),
    .cfg_clip_limit       (cfg_clip_limit[15:0]),
    .stat_running         (stat_running[0]),
    .stat_event           (stat_event[4:0]),
    .stat_parity_error    (stat_parity_error[1:0]),
    .stat_peak_drop       (stat_peak_drop[1:0]),
    .stat_clip_count      (stat_clip_count[1:0]),
    .stat_gen_busy        (stat_gen_busy[0*NGEN +: NGEN]),
    .pm_read              (pm_read[0*NGEN +: NGEN]),
    .pm_addr              (pm_addr[0*6*NGEN +: 6*NGEN]),
    .pm_data              (pm_data[0*21*NGEN +: 21*NGEN]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              ({scan_in[7:4], scan_in[0]}),
    .scan_out             (ch0_scan_out)
  );

  cfr_channel u_ch1 (
    .rxclk                (rxclk1),
    .rx_rst_n             (rx1_rst_n),
    .rx_data              (rx1_data),
    .rx_valid             (rx1_valid),
    .rx_somb              (rx1_somb),
    .tx_data              (tx1_data),
    .tx_valid             (tx1_valid),
    .tx_sat               (tx1_sat),
    .coreclk              (coreclk),
    .core_rst_n           (region_reset_n[1]),
    .align_arm            (align_arm),
    .align_open           (align_open),
    .align_release        (align_release),
    .cfg_stage_enable     (cfg_stage_enable[3:2]),
    .cfg_stage1_threshold (cfg_stage1_threshold[29:15]),
    .cfg_stage1_shape     (cfg_stage1_shape[3:2]),
    .cfg_stage2_threshold (cfg_stage2_threshold[29:15]),
    .cfg_stage2_shape     (cfg_stage2_shape[3:2]),
    .cfg_clip_limit       (cfg_clip_limit[31:16]),
    .stat_running         (stat_running[1]),
    .stat_event           (stat_event[9:5]),
    .stat_parity_error    (stat_parity_error[3:2]),
    .stat_peak_drop       (stat_peak_drop[3:2]),
    .stat_clip_count      (stat_clip_count[3:2]),
    .stat_gen_busy        (stat_gen_busy[1*NGEN +: NGEN]),
    .pm_read              (pm_read[1*NGEN +: NGEN]),
    .pm_addr              (pm_addr[1*6*NGEN +: 6*NGEN]),
    .pm_data              (pm_data[1*21*NGEN +: 21*NGEN]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              ({ch0_scan_out[4:1], scan_in[1]}),
    .scan_out             (ch1_scan_out)
  );

  cfr_channel u_ch2 (
    .rxclk                (rxclk2),
    .rx_rst_n             (rx2_rst_n),
    .rx_data              (rx2_data),
    .rx_valid             (rx2_valid),
    .rx_somb              (rx2_somb),
    .tx_data              (tx2_data),
    .tx_valid             (tx2_valid),
    .tx_sat               (tx2_sat),
    .coreclk              (coreclk),
    .core_rst_n           (region_reset_n[2]),
    .align_arm            (align_arm),
    .align_open           (align_open),
    .align_release        (align_release),
    .cfg_stage_enable     (cfg_stage_enable[5:4]),
    .cfg_stage1_threshold (cfg_stage1_threshold[44:30]),
    .cfg_stage1_shape     (cfg_stage1_shape[5:4]),
    .cfg_stage2_threshold (cfg_stage2_threshold[44:30]),
    .cfg_stage2_shape     (cfg_stage2_shape[5:4]),
    .cfg_clip_limit       (cfg_clip_limit[47:32]),
    .stat_running         (stat_running[2]),
    .stat_event           (stat_event[14:10]),
    .stat_parity_error    (stat_parity_error[5:4]),
    .stat_peak_drop       (stat_peak_drop[5:4]),
    .stat_clip_count      (stat_clip_count[5:4]),
    .stat_gen_busy        (stat_gen_busy[2*NGEN +: NGEN]),
    .pm_read              (pm_read[2*NGEN +: NGEN]),
    .pm_addr              (pm_addr[2*6*NGEN +: 6*NGEN]),
    .pm_data              (pm_data[2*21*NGEN +: 21*NGEN]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              ({ch1_scan_out[4:1], scan_in[2]}),
    .scan_out             (ch2_scan_out)
  );

  cfr_channel u_ch3 (
    .rxclk                (rxclk3),
    .rx_rst_n             (rx3_rst_n),
    .rx_data              (rx3_data),
    .rx_valid             (rx3_valid),
    .rx_somb              (rx3_somb),
    .tx_data              (tx3_data),
    .tx_valid             (tx3_valid),
    .tx_sat               (tx3_sat),
    .coreclk              (coreclk),
    .core_rst_n           (region_reset_n[3]),
    .align_arm            (align_arm),
    .align_open           (align_open),
    .align_release        (align_release),
    .cfg_stage_enable     (cfg_stage_enable[7:6]),
    .cfg_stage1_threshold (cfg_stage1_threshold[59:45]),
    .cfg_stage1_shape     (cfg_stage1_shape[7:6]),
    .cfg_stage2_threshold (cfg_stage2_threshold[59:45]),
    .cfg_stage2_shape     (cfg_stage2_shape[7:6]),
    .cfg_clip_limit       (cfg_clip_limit[63:48]),
    .stat_running         (stat_running[3]),
    .stat_event           (stat_event[19:15]),
    .stat_parity_error    (stat_parity_error[7:6]),
    .stat_peak_drop       (stat_peak_drop[7:6]),
    .stat_clip_count      (stat_clip_count[7:6]),
    .stat_gen_busy        (stat_gen_busy[3*NGEN +: NGEN]),
    .pm_read              (pm_read[3*NGEN +: NGEN]),
    .pm_addr              (pm_addr[3*6*NGEN +: 6*NGEN]),
    .pm_data              (pm_data[3*21*NGEN +: 21*NGEN]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              ({ch2_scan_out[4:1], scan_in[3]}),
    .scan_out             (ch3_scan_out)
  );

endmodule

// Configuration, status and drop counters of one channel, at base 0x100 + 0x10 k.
module cfr_channel_regs (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire        command,
  input  wire        command_write,
  input  wire [3:0]  command_offset,
  input  wire [31:0] wdata,
  input  wire        memory_refused,
  input  wire        status_clear,
  input  wire        stat_running,
  input  wire [4:0]  stat_event,
  input  wire [1:0]  stat_parity_error,
  input  wire [1:0]  stat_peak_drop,
  input  wire [31:0] clip_count,
  output wire        clip_clear,
  output reg  [1:0]  stage_enable,
  output reg  [14:0] stage1_threshold,
  output reg  [1:0]  stage1_shape,
  output reg  [14:0] stage2_threshold,
  output reg  [1:0]  stage2_shape,
  output reg  [15:0] clip_limit,
  output reg  [31:0] read_word
);

  localparam ENABLE = 0;
  localparam STAGE1_CONFIG = 1;
  localparam STAGE2_CONFIG = 2;
  localparam CLIP_LIMIT = 3;
  localparam STATUS = 4;
  localparam CLIP_COUNT = 5;
  localparam DROP_COUNT = 6;

  // Decode of this channel's commands. The register map decodes in the strip
  // below the partitions, and from its single decode registers the write
  // enables and the read mux of the channel farthest out were 124.6 ps short
  // of a core cycle in the top's sign-off timing (top-route-3). Each channel
  // now decodes its own command into registers beside its own, in the same
  // cycle as the register map. The offset and write registers load only on
  // this channel's command, so the four copies differ and are not merged.
  reg select;
  reg write;
  reg [6:0] offset;
  integer offset_index;

  always @(posedge coreclk)
    if (!rst_n)
      select <= 1'b0;
    else
      select <= command;

  always @(posedge coreclk)
    if (command) begin
      write <= command_write;
      for (offset_index = 0; offset_index < 7; offset_index = offset_index + 1)
        offset[offset_index] <= command_offset == offset_index[3:0];
    end

  reg running;
  reg [4:0] event_pulse;
  reg [1:0] parity_pulse;
  reg [1:0] drop_pulse;
  reg [8:1] status;
  reg [15:0] stage1_drops;
  reg [15:0] stage2_drops;
  wire [6:0] write_enable;
  wire refused;
  wire [8:1] status_set;
  wire [8:1] status_write_clear;
  wire [8:1] status_arm_clear;
  wire drop_clear;

  // partition status into local registers
  always @(posedge coreclk)
    if (!rst_n) begin
      running <= 1'b0;
      event_pulse <= 5'd0;
      parity_pulse <= 2'd0;
      drop_pulse <= 2'd0;
    end else begin
      running <= stat_running;
      event_pulse <= stat_event;
      parity_pulse <= stat_parity_error;
      drop_pulse <= stat_peak_drop;
    end

  // write decode and refusal
  assign write_enable = {7{select & write}} & offset;
  assign refused = memory_refused
                 | (write_enable[STAGE1_CONFIG] & stage_enable[0])
                 | (write_enable[STAGE2_CONFIG] & stage_enable[1])
                 | (write_enable[CLIP_LIMIT] & running);

  // configuration
  always @(posedge coreclk)
    if (!rst_n) begin
      stage_enable <= 2'b00;
      stage1_threshold <= 15'h7fff;
      stage1_shape <= 2'd0;
      stage2_threshold <= 15'h7fff;
      stage2_shape <= 2'd0;
      clip_limit <= 16'h7fff;
    end else begin
      if (write_enable[ENABLE])
        stage_enable <= wdata[1:0];
      if (write_enable[STAGE1_CONFIG] && !stage_enable[0]) begin
        stage1_threshold <= wdata[14:0];
        stage1_shape <= wdata[17:16];
      end
      if (write_enable[STAGE2_CONFIG] && !stage_enable[1]) begin
        stage2_threshold <= wdata[14:0];
        stage2_shape <= wdata[17:16];
      end
      if (write_enable[CLIP_LIMIT] && !running)
        clip_limit <= wdata[15:0];
    end

  // Sticky status. A new event wins over a write-one-to-clear in the same cycle,
  // but the arm clear wins, because it lines up with the last status the
  // partition sent before it saw the arm.
  assign status_set = {refused, parity_pulse, event_pulse};
  assign status_write_clear = {8{write_enable[STATUS]}} & wdata[8:1];
  assign status_arm_clear = {3'b000, {5{status_clear}}};

  always @(posedge coreclk)
    if (!rst_n)
      status <= 8'd0;
    else
      status <= ((status & ~status_write_clear) | status_set) & ~status_arm_clear;

  // dropped peaks, saturating, a clear loses that cycle's increment
  assign drop_clear = write_enable[DROP_COUNT];

  always @(posedge coreclk)
    if (!rst_n) begin
      stage1_drops <= 16'd0;
      stage2_drops <= 16'd0;
    end else if (drop_clear) begin
      stage1_drops <= 16'd0;
      stage2_drops <= 16'd0;
    end else begin
      if (drop_pulse[0] && !(&stage1_drops))
        stage1_drops <= stage1_drops + 16'd1;
      if (drop_pulse[1] && !(&stage2_drops))
        stage2_drops <= stage2_drops + 16'd1;
    end

  assign clip_clear = write_enable[CLIP_COUNT];

  // read mux, one-hot on the offset
  always @(posedge coreclk)
    if (select)
      read_word <= ({32{offset[ENABLE]}} & {30'd0, stage_enable})
                 | ({32{offset[STAGE1_CONFIG]}} & {14'd0, stage1_shape, 1'b0, stage1_threshold})
                 | ({32{offset[STAGE2_CONFIG]}} & {14'd0, stage2_shape, 1'b0, stage2_threshold})
                 | ({32{offset[CLIP_LIMIT]}} & {16'd0, clip_limit})
                 | ({32{offset[STATUS]}} & {23'd0, status, running})
                 | ({32{offset[CLIP_COUNT]}} & clip_count)
                 | ({32{offset[DROP_COUNT]}} & {stage2_drops, stage1_drops});

endmodule

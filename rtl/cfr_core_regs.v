// Register map in the core domain.
// A command from the bridge first passes a command stage: a central copy beside
// the register map and a copy at the foot of each channel column, loaded on every
// core cycle, so the only path out of the bridge is one wire to each copy with no
// decode and no load enable. From its copy, a command is decoded in one cycle
// (each channel's registers decode their own commands beside them), carried out
// in the next, and the read word is gathered in the cycle after and answered one
// cycle later. A pulse memory access of a disabled stage first waits until its
// generator is idle, then passes the column's access register and a register
// beside the SRAM, takes one SRAM cycle and is answered from the access read
// register beside the SRAM. The read words come from every partition's corner of
// the block, so they pass one register on the way to the answer.
module cfr_core_regs #(parameter NGEN = 2) (
  input  wire                   coreclk,
  input  wire                   rst_n,
  input  wire [3:0]             channel_rst_n,
  input  wire                   command_valid,
  input  wire                   command_write,
  input  wire [11:0]            command_addr,
  input  wire [31:0]            command_wdata,
  output reg                    response_valid,
  output reg  [31:0]            response_data,
  output wire                   arm_request,
  output reg  [7:0]             open_delay,
  output reg  [7:0]             release_delay,
  input  wire                   align_arm,
  input  wire                   align_pending,
  output wire [3:0]             clip_clear,
  input  wire [127:0]           clip_count,
  input  wire [3:0]             stat_running,
  input  wire [19:0]            stat_event,
  input  wire [7:0]             stat_parity_error,
  input  wire [7:0]             stat_peak_drop,
  input  wire [4*NGEN-1:0]      stat_gen_busy,
  output wire [7:0]             cfg_stage_enable,
  output wire [59:0]            cfg_stage1_threshold,
  output wire [7:0]             cfg_stage1_shape,
  output wire [59:0]            cfg_stage2_threshold,
  output wire [7:0]             cfg_stage2_shape,
  output wire [63:0]            cfg_clip_limit,
  output reg  [4*NGEN-1:0]      memory_access,
  output reg  [3:0]             column_write,
  output reg  [6*4-1:0]         column_addr,
  output reg  [21*4-1:0]        column_data,
  input  wire [21*4*NGEN-1:0]   memory_read_data
);

  localparam MEMORIES = 4 * NGEN;
  localparam STAGE1_GENERATORS = (NGEN + 1) / 2;
  localparam [31:0] ID_VALUE = 32'h4346_5231;
  localparam [3:0] NGEN_FIELD = NGEN;
  localparam [31:0] PARAMETERS_VALUE = {24'd0, 4'd4, NGEN_FIELD};

  // Command stage. The bridge holds its command bus from one accepted command to
  // the next, so every copy holds the served command from the cycle after
  // command_valid until the next command. With the decode in the copies' load
  // enable, column 3's copies missed a core cycle by 34.8 ps (top-route-7); with
  // command_valid as every copy's load enable and the channels' decode on the
  // bridge's bus, by 44.0 ps (top-route-8). The copies are equal, so keep stops
  // synthesis from merging them. Bits 31:21 of the write data carry no field of
  // a channel register or a pulse word.
  reg        stage_valid;
  reg        stage_write;
  reg [11:0] stage_addr;
  reg [31:0] stage_wdata;
  reg [3:0] column_valid;
  reg [3:0] column_channel;

  (* keep *)
  always @(posedge coreclk)
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= command_valid;

  (* keep *)
  always @(posedge coreclk) begin
    stage_write <= command_write;
    stage_addr <= command_addr;
    stage_wdata <= command_wdata;
  end

  // decode
  reg decode_valid;
  reg decode_write;
  reg [3:0] decode_global;
  reg [3:0] decode_channel;
  reg [MEMORIES-1:0] decode_memory;
  wire global_hit;
  wire channel_hit;
  wire memory_hit;
  wire [3:0] channel_select;
  wire [MEMORIES-1:0] memory_select;

  assign global_hit = stage_addr[11:2] == 10'd0;
  assign channel_hit = (stage_addr[11:6] == 6'b000100) & (stage_addr[3:0] < 4'd7);
  assign memory_hit = stage_addr[11:10] == 2'b10;

  genvar g;
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : channel_decode
      assign channel_select[k] = channel_hit & (stage_addr[5:4] == k);
    end
    for (g = 0; g < MEMORIES; g = g + 1) begin : memory_decode
      assign memory_select[g] = memory_hit & (stage_addr[9:6] == g);
    end
  endgenerate

  always @(posedge coreclk)
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= stage_valid;

  integer decode_index;
  always @(posedge coreclk)
    if (stage_valid) begin
      decode_write <= stage_write;
      for (decode_index = 0; decode_index < 4; decode_index = decode_index + 1)
        decode_global[decode_index] <= global_hit & (stage_addr[1:0] == decode_index[1:0]);
      decode_channel <= channel_select;
      decode_memory <= memory_select;
    end

  // The column copies: the channel select is decoded from the bridge's bus, which
  // is held, so the copy's valid bit alone marks the command's cycle. A column's
  // valid copy takes that channel's reset.
  generate
    for (k = 0; k < 4; k = k + 1) begin : column
      wire bridge_channel_hit = (command_addr[11:6] == 6'b000100) & (command_addr[3:0] < 4'd7)
                              & (command_addr[5:4] == k);
      (* keep *)
      always @(posedge coreclk)
        if (!channel_rst_n[k])
          column_valid[k] <= 1'b0;
        else
          column_valid[k] <= command_valid;
      (* keep *)
      always @(posedge coreclk) begin
        column_channel[k] <= bridge_channel_hit;
        column_write[k] <= command_write;
        column_addr[6*k +: 6] <= command_addr[5:0];
        column_data[21*k +: 21] <= command_wdata[20:0];
      end
    end
  endgenerate

  // pulse memory refusal, by the enable of the stage that owns each generator
  wire [MEMORIES-1:0] memory_stage_enabled;
  wire [3:0] memory_refused;
  wire memory_start;

  generate
    for (g = 0; g < MEMORIES; g = g + 1) begin : memory_owner
      localparam CHANNEL = g / NGEN;
      localparam STAGE = (g % NGEN) < STAGE1_GENERATORS ? 0 : 1;
      assign memory_stage_enabled[g] = cfg_stage_enable[2*CHANNEL + STAGE];
    end
  endgenerate

  generate
    for (k = 0; k < 4; k = k + 1) begin : refusal
      assign memory_refused[k] = decode_valid & (|(decode_memory[k*NGEN +: NGEN] & memory_stage_enabled[k*NGEN +: NGEN]));
    end
  endgenerate

  assign memory_start = decode_valid & (|decode_memory) & ~(|(decode_memory & memory_stage_enabled));

  // global registers
  reg [31:0] global_word;
  wire global_write;

  assign global_write = decode_valid & decode_write;
  assign arm_request = global_write & decode_global[2] & stage_wdata[0];

  always @(posedge coreclk)
    if (!rst_n) begin
      open_delay <= 8'd8;
      release_delay <= 8'd40;
    end else if (global_write && decode_global[3]) begin
      open_delay <= stage_wdata[7:0];
      release_delay <= stage_wdata[15:8];
    end

  always @(posedge coreclk)
    if (decode_valid)
      global_word <= ({32{decode_global[0]}} & ID_VALUE)
                   | ({32{decode_global[1]}} & PARAMETERS_VALUE)
                   | ({32{decode_global[2]}} & {31'd0, align_pending})
                   | ({32{decode_global[3]}} & {16'd0, release_delay, open_delay});

  // Status clear of an arm, two cycles after the arm register: the partition
  // registers the arm, and its status comes back through its output register.
  reg [1:0] arm_delay;

  always @(posedge coreclk)
    if (!rst_n)
      arm_delay <= 2'd0;
    else
      arm_delay <= {arm_delay[0], align_arm};

  // channels
  wire [127:0] channel_word;

  generate
    for (k = 0; k < 4; k = k + 1) begin : channel
      cfr_channel_regs u_channel_regs (
        .coreclk           (coreclk),
        .rst_n             (channel_rst_n[k]),
        .command           (column_valid[k] & column_channel[k]),
        .command_write     (column_write[k]),
        .command_offset    (column_addr[6*k +: 4]),
        .wdata             ({11'd0, column_data[21*k +: 21]}),
        .memory_refused    (memory_refused[k]),
        .status_clear      (arm_delay[1]),
        .stat_running      (stat_running[k]),
        .stat_event        (stat_event[5*k +: 5]),
        .stat_parity_error (stat_parity_error[2*k +: 2]),
        .stat_peak_drop    (stat_peak_drop[2*k +: 2]),
        .clip_count        (clip_count[32*k +: 32]),
        .clip_clear        (clip_clear[k]),
        .stage_enable      (cfg_stage_enable[2*k +: 2]),
        .stage1_threshold  (cfg_stage1_threshold[15*k +: 15]),
        .stage1_shape      (cfg_stage1_shape[2*k +: 2]),
        .stage2_threshold  (cfg_stage2_threshold[15*k +: 15]),
        .stage2_shape      (cfg_stage2_shape[2*k +: 2]),
        .clip_limit        (cfg_clip_limit[16*k +: 16]),
        .read_word         (channel_word[32*k +: 32])
      );
    end
  endgenerate

  // Pulse memory access. The SRAM is touched only after the generator has been
  // seen idle with its stage disabled. A disabling ENABLE write is at least one
  // bridge round trip older, so no new pulse can start after that check.
  reg [4*NGEN-1:0] generator_busy;
  reg memory_waiting;
  reg [4*NGEN-1:0] memory_issued;
  reg [5:0] memory_phase;
  wire memory_issue;

  assign memory_issue = memory_waiting & ~(|(decode_memory & generator_busy));

  // Each channel's busy bits sit by its partition and take that channel's reset
  generate
    for (k = 0; k < 4; k = k + 1) begin : busy
      always @(posedge coreclk)
        if (!channel_rst_n[k])
          generator_busy[k*NGEN +: NGEN] <= {NGEN{1'b0}};
        else
          generator_busy[k*NGEN +: NGEN] <= stat_gen_busy[k*NGEN +: NGEN];
    end
  endgenerate

  always @(posedge coreclk)
    if (!rst_n) begin
      memory_waiting <= 1'b0;
      memory_issued <= {MEMORIES{1'b0}};
      memory_phase <= 6'd0;
    end else begin
      if (memory_start)
        memory_waiting <= 1'b1;
      else if (memory_issue)
        memory_waiting <= 1'b0;
      memory_issued <= {MEMORIES{memory_issue}} & decode_memory;
      memory_phase <= {memory_phase[4:0], |memory_issued};
    end

  // the column's access register, with the channel's reset
  generate
    for (k = 0; k < 4; k = k + 1) begin : access
      always @(posedge coreclk)
        if (!channel_rst_n[k])
          memory_access[k*NGEN +: NGEN] <= {NGEN{1'b0}};
        else
          memory_access[k*NGEN +: NGEN] <= memory_issued[k*NGEN +: NGEN];
    end
  endgenerate

  // Only the accessed memory's word is nonzero, and only in its answer cycle.
  // The words are gathered first in each channel between the partitions, where
  // that channel's memories stand, and the channel words then in the strip
  // below. No wire runs from one channel to the next across a partition.
  reg [21*4-1:0] channel_memory_or;
  reg [21*4-1:0] channel_memory_word;
  reg [20:0] memory_word;
  integer gather_channel;
  integer gather_memory;
  integer word_channel;

  always @(*) begin
    channel_memory_or = {21*4{1'b0}};
    for (gather_channel = 0; gather_channel < 4; gather_channel = gather_channel + 1)
      for (gather_memory = 0; gather_memory < NGEN; gather_memory = gather_memory + 1)
        channel_memory_or[21*gather_channel +: 21] = channel_memory_or[21*gather_channel +: 21]
          | memory_read_data[21*(NGEN*gather_channel + gather_memory) +: 21];
  end

  always @(posedge coreclk)
    channel_memory_word <= channel_memory_or;

  always @(*) begin
    memory_word = 21'd0;
    for (word_channel = 0; word_channel < 4; word_channel = word_channel + 1)
      memory_word = memory_word | channel_memory_word[21*word_channel +: 21];
  end

  // answer
  reg register_answer;
  reg [31:0] register_word;
  integer channel_index;

  always @(*) begin
    register_word = global_word;
    for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1)
      register_word = register_word | ({32{decode_channel[channel_index]}} & channel_word[32*channel_index +: 32]);
  end

  // gathered words, one register on the way across the block
  reg register_ready;
  reg [31:0] register_held;
  reg [20:0] memory_held;

  always @(posedge coreclk) begin
    register_held <= register_word;
    memory_held <= memory_word;
  end

  always @(posedge coreclk)
    if (!rst_n) begin
      register_answer <= 1'b0;
      register_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      register_answer <= decode_valid & ~memory_start;
      register_ready <= register_answer;
      response_valid <= register_ready | memory_phase[5];
    end

  // response_data is the held bus back to regclk and changes only with response_valid
  always @(posedge coreclk)
    if (register_ready)
      response_data <= decode_write ? 32'd0 : register_held;
    else if (memory_phase[5])
      response_data <= decode_write ? 32'd0 : {11'd0, memory_held};

endmodule

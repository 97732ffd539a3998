// Pulse SRAM with its generator and register ports, and the registers beside it.
module cfr_pulse_ram (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire        generator_read,
  input  wire [5:0]  generator_addr,
  input  wire        access_enable,
  input  wire        access_write,
  input  wire [5:0]  access_addr,
  input  wire [20:0] access_data,
  output reg  [20:0] read_data,
  output reg  [20:0] access_read_data
);

  // Reset register beside the SRAM. The core reset fans out from one
  // synchronizer over the whole block, and its long wire left the registers
  // here 27.5 ps short of a core cycle in the top's sign-off timing
  // (top-route-3). This memory leaves reset one cycle after the core
  // registers and one cycle before the partitions, whose generators drive
  // generator_read, so no read is lost at the release. The eight copies are
  // equal, so keep stops synthesis from merging them back into one.
  reg reset_n;

  (* keep *)
  always @(posedge coreclk)
    reset_n <= rst_n;

  // register access stage
  // The register map sits up to 400 um away, so a register access takes one
  // cycle to get here and one more to reach the SRAM.
  reg access_valid;
  reg access_write_held;
  reg [5:0] access_addr_held;
  reg [20:0] access_data_held;

  always @(posedge coreclk)
    if (!reset_n)
      access_valid <= 1'b0;
    else
      access_valid <= access_enable;

  // Loaded only for this memory's own access. Loaded every cycle, the eight
  // copies were equal and synthesis merged them into one.
  always @(posedge coreclk)
    if (access_enable) begin
      access_write_held <= access_write;
      access_addr_held <= access_addr;
      access_data_held <= access_data;
    end

  // SRAM
  // The register port is used only while the generator is idle, so a plain mux does.
  wire chip_enable;
  wire write_enable;
  wire [5:0] address;
  wire [20:0] sram_data;

  assign chip_enable = generator_read | access_valid;
  assign write_enable = access_valid & access_write_held;
  assign address = access_valid ? access_addr_held : generator_addr;

  fakeram7_64x21 u_sram (
    .clk     (coreclk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (access_data_held),
    .rd_out  (sram_data)
  );

  // read registers
  reg read_pending;
  reg access_read_pending;

  always @(posedge coreclk)
    if (!reset_n) begin
      read_pending <= 1'b0;
      access_read_pending <= 1'b0;
    end else begin
      read_pending <= chip_enable & ~write_enable;
      access_read_pending <= access_valid & ~access_write_held;
    end

  // Reset keeps pm_data known before the first read, since the SRAM output is
  // undefined in every cycle that does not follow a read.
  always @(posedge coreclk)
    if (!reset_n)
      read_data <= 21'd0;
    else if (read_pending)
      read_data <= sram_data;

  // The register read word stands for one cycle and is zero otherwise, so the
  // core registers gather the eight memories with a plain OR.
  always @(posedge coreclk)
    if (!reset_n)
      access_read_data <= 21'd0;
    else if (access_read_pending)
      access_read_data <= sram_data;
    else
      access_read_data <= 21'd0;

endmodule

// Pulse SRAM with its generator and register ports, and the output register beside it.
module cfr_pulse_ram (
  input  wire        coreclk,
  input  wire        rst_n,
  input  wire        generator_read,
  input  wire [5:0]  generator_addr,
  input  wire        access_enable,
  input  wire        access_write,
  input  wire [5:0]  access_addr,
  input  wire [20:0] access_data,
  output reg  [20:0] read_data
);

  wire chip_enable;
  wire write_enable;
  wire [5:0] address;
  wire [20:0] sram_data;
  reg read_pending;

  // The register port is used only while the generator is idle, so a plain mux does.
  assign chip_enable = generator_read | access_enable;
  assign write_enable = access_enable & access_write;
  assign address = access_enable ? access_addr : generator_addr;

  fakeram7_64x21 u_sram (
    .clk     (coreclk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (access_data),
    .rd_out  (sram_data)
  );

  always @(posedge coreclk)
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= chip_enable & ~write_enable;

  // Reset keeps pm_data known before the first read, since the SRAM output is
  // undefined in every cycle that does not follow a read.
  always @(posedge coreclk)
    if (!rst_n)
      read_data <= 21'd0;
    else if (read_pending)
      read_data <= sram_data;

endmodule

// Register port: four-phase handshake on regclk, holding each access for the bridge.
module cfr_reg_port (
  input  wire        regclk,
  input  wire        rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  input  wire        bridge_ready,
  input  wire        bridge_done,
  output wire        bridge_start,
  output reg         access_write,
  output reg  [11:0] access_addr,
  output reg  [31:0] access_wdata
);

  reg pending;

  assign bridge_start = reg_req & ~pending & ~reg_ack & bridge_ready;

  // handshake state
  always @(posedge regclk)
    if (!rst_n) begin
      pending <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (bridge_start)
        pending <= 1'b1;
      else if (bridge_done)
        pending <= 1'b0;
      if (bridge_done)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
    end

  // Held bus into the core domain. It must not change while the bridge request
  // is up, because the core side samples it without a synchronizer.
  always @(posedge regclk)
    if (bridge_start) begin
      access_write <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end

endmodule

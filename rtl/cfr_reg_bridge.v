// Register bridge between regclk and coreclk.
// The register side raises a request level over a held bus, and the core side
// samples the bus once its synchronized request is high, runs the access and
// raises an acknowledge level over the held read data. Each side drops its level
// after seeing the other's, so either side can be reset alone and the pair
// settles again. A request that has fallen by the time the access completes is
// not acknowledged.
module cfr_reg_bridge (
  input  wire        regclk,
  input  wire        reg_rst_n,
  input  wire        start,
  input  wire        access_write,
  input  wire [11:0] access_addr,
  input  wire [31:0] access_wdata,
  output wire        ready,
  output wire        done,
  output reg  [31:0] read_data,
  input  wire        coreclk,
  input  wire        core_rst_n,
  output reg         command_valid,
  output reg         command_write,
  output reg  [11:0] command_addr,
  output reg  [31:0] command_wdata,
  input  wire        response_valid,
  input  wire [31:0] response_data
);

  // register side
  reg request;
  wire acknowledge_synced;
  reg acknowledge;

  cfr_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (regclk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign ready = ~request & ~acknowledge_synced;
  assign done = request & acknowledge_synced;

  always @(posedge regclk)
    if (!reg_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;

  // response_data is held by the core side while acknowledge is high
  always @(posedge regclk)
    if (!reg_rst_n)
      read_data <= 32'd0;
    else if (done)
      read_data <= response_data;

  // core side
  wire request_synced;
  reg serving;
  reg [5:0] settle_count;
  wire settled;
  wire accept;

  cfr_sync #(.WIDTH(1)) u_request_sync (
    .clk   (coreclk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // After a core reset we take no request for 63 cycles. A register reset
  // asserted together with the core reset needs that long to withdraw its
  // request, and an abandoned write must not land on the fresh registers.
  assign settled = &settle_count;
  assign accept = request_synced & settled & ~serving & ~acknowledge;

  always @(posedge coreclk)
    if (!core_rst_n)
      settle_count <= 6'd0;
    else if (!settled)
      settle_count <= settle_count + 6'd1;

  always @(posedge coreclk)
    if (!core_rst_n) begin
      command_valid <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_valid <= accept;
      if (accept)
        serving <= 1'b1;
      else if (response_valid)
        serving <= 1'b0;
      if (serving && response_valid)
        acknowledge <= request_synced;
      else if (!request_synced)
        acknowledge <= 1'b0;
    end

  // qualified capture of the held bus
  always @(posedge coreclk)
    if (accept) begin
      command_write <= access_write;
      command_addr <= access_addr;
      command_wdata <= access_wdata;
    end

endmodule

// Reset synchronizer with scan bypass
module cfr_reset_sync (
  input  wire clk,
  input  wire scan_mode,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= rst_n_in;
    second <= first;
  end

  assign rst_n_out = second | scan_mode;

endmodule

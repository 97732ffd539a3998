// Link word capture on the recovered link clock
module cfr_link_capture (
  input  wire        rxclk,
  input  wire        rst_n,
  input  wire [63:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_somb,
  output reg  [63:0] data,
  output reg         valid,
  output reg         somb
);

  always @(posedge rxclk) begin
    data <= rx_data;
  end

  always @(posedge rxclk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      somb <= 1'b0;
    end else begin
      valid <= rx_valid;
      somb <= rx_somb;
    end
  end

endmodule

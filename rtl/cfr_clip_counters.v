// Saturating 32-bit counts of clipped samples, one per channel, each with the
// reset of its channel's registers in the top.
module cfr_clip_counters (
  input  wire         coreclk,
  input  wire [3:0]   channel_rst_n,
  input  wire [7:0]   stat_clip_count,
  input  wire [3:0]   clear,
  output wire [127:0] clip_count
);

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : channel
      reg [1:0] increment;
      reg [31:0] count;
      wire [32:0] sum;

      assign sum = {1'b0, count} + {31'd0, increment};

      // partition output into a local register first
      always @(posedge coreclk)
        if (!channel_rst_n[k])
          increment <= 2'd0;
        else
          increment <= stat_clip_count[2*k +: 2];

      // a clear loses that cycle's increment
      always @(posedge coreclk)
        if (!channel_rst_n[k])
          count <= 32'd0;
        else if (clear[k])
          count <= 32'd0;
        else if (sum[32])
          count <= 32'hffff_ffff;
        else
          count <= sum[31:0];

      assign clip_count[32*k +: 32] = count;
    end
  endgenerate

endmodule

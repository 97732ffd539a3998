// Generator allocation, refill after enable and the drop pulse.
// A flagged pair (c4) takes the lowest-numbered generator whose busy bit is
// clear, and that generator sets its busy bit at c5. A peak that finds every
// generator busy is dropped. Allocation is refused while the stage is
// disabled and in the first 9 cycles after it is enabled again, while
// detection and scale refill with current samples.
module cfr_gen_alloc #(
  parameter NG = 1
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          enable,
  input  wire          peak_valid,
  input  wire [NG-1:0] busy,
  output reg  [NG-1:0] grant,
  output reg           peak_drop
);

  // The refill counter runs on the free clock, because the detection clock
  // may stop in the cycle that the stage is disabled.
  reg [3:0] refill;

  always @(posedge clk) begin
    if (!rst_n)
      refill <= 4'd9;
    else if (!enable)
      refill <= 4'd9;
    else if (refill != 4'd0)
      refill <= refill - 4'd1;
  end

  wire request = peak_valid && enable && (refill == 4'd0);

  // lowest free generator
  reg     lower_busy;
  integer index;

  always @* begin
    lower_busy = 1'b1;
    for (index = 0; index < NG; index = index + 1) begin
      grant[index] = request && lower_busy && !busy[index];
      lower_busy = lower_busy && busy[index];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      peak_drop <= 1'b0;
    else
      peak_drop <= request && (&busy);
  end

endmodule

// SYSREF alignment sequencer.
// An arm sends align_arm, latches both delays and waits 64 core cycles. The next
// rising edge of the captured sysref is cycle S, and the open and release pulses
// leave their registers in S + OPEN_DELAY and S + RELEASE_DELAY. An open that
// would not come before the release is not sent. An arm at any point restarts
// the sequence.
module cfr_sysref_align (
  input  wire       coreclk,
  input  wire       rst_n,
  input  wire       sysref,
  input  wire       arm_request,
  input  wire [7:0] open_delay,
  input  wire [7:0] release_delay,
  output reg        align_arm,
  output reg        align_open,
  output reg        align_release,
  output wire       align_pending
);

  reg sysref_capture;
  reg sysref_previous;
  reg waiting;
  reg counting;
  reg [7:0] cycle_count;
  reg [7:0] open_cycle;
  reg [7:0] release_cycle;
  wire sysref_edge;
  wire edge_taken;
  wire open_now;
  wire release_now;

  // Port register without reset, to keep the sysref input path short
  always @(posedge coreclk) begin
    sysref_capture <= sysref;
    sysref_previous <= sysref_capture;
  end

  assign sysref_edge = sysref_capture & ~sysref_previous;
  assign edge_taken = waiting & cycle_count[6] & sysref_edge;

  // During S + n the counter holds n + 1, so a compare against the delay sets the
  // register one cycle later. Delays of 0 and 1 both fire from the edge itself.
  assign open_now = (edge_taken & ~|open_cycle[7:1]) | (counting & (cycle_count == open_cycle));
  assign release_now = (edge_taken & ~|release_cycle[7:1]) | (counting & (cycle_count == release_cycle));

  // sequence state
  always @(posedge coreclk)
    if (!rst_n) begin
      waiting <= 1'b0;
      counting <= 1'b0;
      cycle_count <= 8'd0;
    end else if (arm_request) begin
      waiting <= 1'b1;
      counting <= 1'b0;
      cycle_count <= 8'd0;
    end else if (edge_taken) begin
      waiting <= 1'b0;
      counting <= ~release_now;
      cycle_count <= 8'd2;
    end else if (waiting) begin
      if (!cycle_count[6])
        cycle_count <= cycle_count + 8'd1;
    end else if (counting) begin
      if (release_now)
        counting <= 1'b0;
      cycle_count <= cycle_count + 8'd1;
    end

  // delays taken at the arm
  always @(posedge coreclk)
    if (arm_request) begin
      open_cycle <= open_delay;
      release_cycle <= release_delay;
    end

  // pulses to the partitions
  always @(posedge coreclk)
    if (!rst_n) begin
      align_arm <= 1'b0;
      align_open <= 1'b0;
      align_release <= 1'b0;
    end else begin
      align_arm <= arm_request;
      align_open <= open_now & ~release_now & ~arm_request;
      align_release <= release_now & ~arm_request;
    end

  assign align_pending = waiting | counting;

endmodule

// Elastic buffer read side and alignment control (core clock domain)
//
// An arm raises hold and stops the channel. We clear the read pointer, and count
// the buffer as cleared, only while the write side acknowledges the hold. The
// open drops hold, and the release starts a cleared buffer that holds a word at
// entry 0, reading one entry per cycle. While the channel is stopped the read
// register is loaded with zero words so that the stages drain to zero.
module cfr_buffer_read (
  input  wire          coreclk,
  input  wire          rst_n,
  input  wire          align_arm,
  input  wire          align_open,
  input  wire          align_release,
  input  wire          hold_ack_sync,
  input  wire          overflow_sync,
  input  wire          link_up_sync,
  input  wire [4:0]    wr_ptr_sync,
  input  wire [1023:0] entries,
  output reg           hold,
  output reg  [4:0]    rd_ptr_gray,
  output wire          stop,
  output reg  [63:0]   read_data,
  output reg           read_valid,
  output reg           running,
  output reg  [4:0]    event_pulse
);

  localparam EVENT_LATE = 0;
  localparam EVENT_OVERFLOW = 1;
  localparam EVENT_UNDERFLOW = 2;
  localparam EVENT_NOT_CLEARED = 3;
  localparam EVENT_LINK_RESET = 4;

  reg [4:0] rd_ptr;
  reg       cleared;
  reg       window_open;

  wire [4:0] rd_ptr_next = rd_ptr + 5'd1;

  wire empty = rd_ptr_gray == wr_ptr_sync;
  wire link_down = !link_up_sync;

  // Decisions on release and while running. A release that no open preceded
  // finds the buffer still held, and decides as after an open: not cleared, or
  // late, since a held write side stays at entry 0. A link seen in reset at the
  // release counts as empty, because its pointer may be jumping back to entry 0.
  wire release_now = (window_open || hold) && align_release && !overflow_sync;
  wire release_late = hold || empty || link_down;
  wire start = release_now && cleared && !release_late;
  wire run_link_reset = running && link_down;
  wire run_overflow = running && !link_down && overflow_sync;
  wire run_underflow = running && !link_down && !overflow_sync && empty;

  assign stop = align_arm || run_link_reset || run_overflow || run_underflow;

  wire reading = !align_arm && (start || (running && !stop));

  // alignment state
  always @(posedge coreclk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      cleared <= 1'b0;
      window_open <= 1'b0;
      running <= 1'b0;
    end else if (align_arm) begin
      hold <= 1'b1;
      cleared <= 1'b0;
      window_open <= 1'b0;
      running <= 1'b0;
    end else begin
      // An acknowledge still in flight from the previous hold may count after a
      // quick re-arm. That is safe, because the write side sees the new hold
      // long before the next open and parks its pointer at entry 0 again.
      if (hold && hold_ack_sync) begin
        cleared <= 1'b1;
      end

      if (hold && align_open) begin
        hold <= 1'b0;
        window_open <= 1'b1;
      end else if (window_open && (align_release || overflow_sync)) begin
        window_open <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
    end
  end

  // events
  always @(posedge coreclk) begin
    if (!rst_n) begin
      event_pulse <= 5'd0;
    end else begin
      event_pulse[EVENT_LATE] <= !align_arm && release_now && cleared && release_late;
      event_pulse[EVENT_OVERFLOW] <= !align_arm && ((window_open && overflow_sync) || run_overflow);
      event_pulse[EVENT_UNDERFLOW] <= !align_arm && run_underflow;
      event_pulse[EVENT_NOT_CLEARED] <= !align_arm && release_now && !cleared;
      event_pulse[EVENT_LINK_RESET] <= !align_arm && run_link_reset;
    end
  end

  // read pointer
  always @(posedge coreclk) begin
    if (!rst_n) begin
      rd_ptr <= 5'd0;
      rd_ptr_gray <= 5'd0;
    end else if (hold && hold_ack_sync) begin
      rd_ptr <= 5'd0;
      rd_ptr_gray <= 5'd0;
    end else if (reading) begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // read register
  always @(posedge coreclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= reading;
    end
  end

  always @(posedge coreclk) begin
    if (reading) begin
      read_data <= entries[64*rd_ptr[3:0] +: 64];
    end else begin
      read_data <= 64'd0;
    end
  end

endmodule

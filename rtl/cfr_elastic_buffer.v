// Elastic buffer from the link clock into the core clock
//
// Sixteen entries of 64 bits in flops, written on the link clock and read on the
// core clock, with 5-bit Gray pointers crossing through two-flop synchronizers.
// The hold and its acknowledge, the overflow flag and the link reset cross the
// same way, so that each side can stop and clear the buffer for alignment.
module cfr_elastic_buffer (
  input  wire        rxclk,
  input  wire        rx_rst_n,
  input  wire [63:0] write_data,
  input  wire        write_valid,
  input  wire        write_somb,
  input  wire        coreclk,
  input  wire        core_rst_n,
  input  wire        align_arm,
  input  wire        align_open,
  input  wire        align_release,
  output wire [63:0] read_data,
  output wire        read_valid,
  output wire        stop,
  output wire        running,
  output wire [4:0]  event_pulse
);

  wire          hold;
  wire          hold_sync;
  wire          hold_ack;
  wire          hold_ack_sync;
  wire          overflow;
  wire          overflow_sync;
  wire          link_up_sync;
  wire [4:0]    wr_ptr_gray;
  wire [4:0]    wr_ptr_sync;
  wire [4:0]    rd_ptr_gray;
  wire [4:0]    rd_ptr_sync;
  wire          write;
  wire [3:0]    write_address;
  wire [1023:0] entries;

  // link clock side
  cfr_sync #(.WIDTH(1)) u_hold_sync (
    .clk(rxclk),
    .rst_n(rx_rst_n),
    .d(hold),
    .q(hold_sync)
  );

  cfr_sync #(.WIDTH(5)) u_rd_ptr_sync (
    .clk(rxclk),
    .rst_n(rx_rst_n),
    .d(rd_ptr_gray),
    .q(rd_ptr_sync)
  );

  cfr_buffer_write u_write (
    .rxclk(rxclk),
    .rst_n(rx_rst_n),
    .valid(write_valid),
    .somb(write_somb),
    .hold(hold_sync),
    .rd_ptr_sync(rd_ptr_sync),
    .write(write),
    .write_address(write_address),
    .hold_ack(hold_ack),
    .wr_ptr_gray(wr_ptr_gray),
    .overflow(overflow)
  );

  cfr_buffer_storage u_storage (
    .rxclk(rxclk),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .entries(entries)
  );

  // core clock side
  cfr_sync #(.WIDTH(5)) u_wr_ptr_sync (
    .clk(coreclk),
    .rst_n(core_rst_n),
    .d(wr_ptr_gray),
    .q(wr_ptr_sync)
  );

  cfr_sync #(.WIDTH(1)) u_hold_ack_sync (
    .clk(coreclk),
    .rst_n(core_rst_n),
    .d(hold_ack),
    .q(hold_ack_sync)
  );

  cfr_sync #(.WIDTH(1)) u_overflow_sync (
    .clk(coreclk),
    .rst_n(core_rst_n),
    .d(overflow),
    .q(overflow_sync)
  );

  // The synchronized link reset crosses as it is, so the core sees the link go
  // down no later than the write pointer's jump back to entry 0.
  cfr_sync #(.WIDTH(1)) u_link_up_sync (
    .clk(coreclk),
    .rst_n(core_rst_n),
    .d(rx_rst_n),
    .q(link_up_sync)
  );

  cfr_buffer_read u_read (
    .coreclk(coreclk),
    .rst_n(core_rst_n),
    .align_arm(align_arm),
    .align_open(align_open),
    .align_release(align_release),
    .hold_ack_sync(hold_ack_sync),
    .overflow_sync(overflow_sync),
    .link_up_sync(link_up_sync),
    .wr_ptr_sync(wr_ptr_sync),
    .entries(entries),
    .hold(hold),
    .rd_ptr_gray(rd_ptr_gray),
    .stop(stop),
    .read_data(read_data),
    .read_valid(read_valid),
    .running(running),
    .event_pulse(event_pulse)
  );

endmodule

// Elastic buffer write side (link clock domain)
//
// While the read side holds the buffer we write nothing, keep the pointer at
// entry 0 and acknowledge. Once the hold drops after a full high-low cycle we
// wait for the first valid start-of-multiblock word, write it to entry 0 and
// then every valid word. A valid word that finds the buffer full is dropped and
// sets a sticky overflow that only the next hold clears.
module cfr_buffer_write (
  input  wire        rxclk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire        somb,
  input  wire        hold,
  input  wire [4:0]  rd_ptr_sync,
  output wire        write,
  output wire [3:0]  write_address,
  output reg         hold_ack,
  output reg  [4:0]  wr_ptr_gray,
  output reg         overflow
);

  reg [4:0] wr_ptr;
  reg       armed;
  reg       capturing;

  wire [4:0] wr_ptr_next = wr_ptr + 5'd1;

  // open for capture from the first cycle without hold after a full hold cycle
  wire armed_next = !hold && (armed || hold_ack);

  wire full = wr_ptr_gray == {~rd_ptr_sync[4:3], rd_ptr_sync[2:0]};

  wire first_word = armed_next && !capturing && valid && somb;

  assign write = first_word || (armed_next && capturing && valid && !full);
  assign write_address = wr_ptr[3:0];

  // state
  always @(posedge rxclk) begin
    if (!rst_n) begin
      hold_ack <= 1'b0;
      armed <= 1'b0;
      capturing <= 1'b0;
      overflow <= 1'b0;
    end else begin
      hold_ack <= hold;
      armed <= armed_next;

      if (!armed_next) begin
        capturing <= 1'b0;
      end else if (first_word) begin
        capturing <= 1'b1;
      end

      if (hold) begin
        overflow <= 1'b0;
      end else if (armed_next && capturing && valid && full) begin
        overflow <= 1'b1;
      end
    end
  end

  // pointers
  always @(posedge rxclk) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      wr_ptr_gray <= 5'd0;
    end else if (hold) begin
      wr_ptr <= 5'd0;
      wr_ptr_gray <= 5'd0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

endmodule

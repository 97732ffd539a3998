// Elastic buffer entries, written on the link clock
module cfr_buffer_storage (
  input  wire          rxclk,
  input  wire          write,
  input  wire [3:0]    write_address,
  input  wire [63:0]   write_data,
  output wire [1023:0] entries
);

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      reg [63:0] word;

      always @(posedge rxclk) begin
        if (write && write_address == i) begin
          word <= write_data;
        end
      end

      assign entries[64*i +: 64] = word;
    end
  endgenerate

endmodule

// Delayed signal minus every generator's pulse, saturated to 16 bits, and zero
// for a word that is not part of the stream
module cfr_overlap_add #(
  parameter NG = 1
) (
  input  wire             clk,
  input  wire [63:0]      delayed_data,
  input  wire             stream,
  input  wire [68*NG-1:0] pulse_data,
  output wire [63:0]      out_data
);

  // A pulse value is 17 bits, so NG + 18 bits always hold the sum.
  localparam SUM_WIDTH = NG + 18;
  localparam [SUM_WIDTH-1:0] NEGATIONS = NG;

  genvar component;
  genvar generator;
  generate
    for (component = 0; component < 4; component = component + 1) begin : component_sum
      wire [15:0] sample = delayed_data[16*component +: 16];

      // The signal and the inverted pulses, sign-extended, and NG to complete
      // the negations.
      wire [SUM_WIDTH*(NG+2)-1:0] terms;

      assign terms[SUM_WIDTH-1:0] = {{(SUM_WIDTH-16){sample[15]}}, sample};
      assign terms[SUM_WIDTH*(NG+1) +: SUM_WIDTH] = NEGATIONS;

      for (generator = 0; generator < NG; generator = generator + 1) begin : pulse_term
        wire [16:0] pulse = pulse_data[68*generator+17*component +: 17];

        assign terms[SUM_WIDTH*(generator+1) +: SUM_WIDTH] = ~{{(SUM_WIDTH-17){pulse[16]}}, pulse};
      end

      wire [SUM_WIDTH-1:0] tree_sum;
      wire [SUM_WIDTH-1:0] tree_carry;
      wire [SUM_WIDTH-1:0] total = tree_sum + tree_carry;

      cfr_csa_tree #(
        .WIDTH(SUM_WIDTH),
        .TERMS(NG + 2)
      ) u_csa_tree (
        .terms(terms),
        .sum(tree_sum),
        .carry(tree_carry)
      );

      // saturate
      wire positive_overflow = !total[SUM_WIDTH-1] && (total[SUM_WIDTH-2:15] != {(SUM_WIDTH-16){1'b0}});
      wire negative_overflow = total[SUM_WIDTH-1] && (total[SUM_WIDTH-2:15] != {(SUM_WIDTH-16){1'b1}});
      reg [15:0] result;

      always @(posedge clk) begin
        if (!stream)
          result <= 16'd0;
        else if (positive_overflow)
          result <= 16'h7fff;
        else if (negative_overflow)
          result <= 16'h8000;
        else
          result <= total[15:0];
      end

      assign out_data[16*component +: 16] = result;
    end
  endgenerate

endmodule

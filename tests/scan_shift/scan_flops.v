// =============================================================================
// scan_flops.v : scan flop models with a clock-to-output delay
// =============================================================================

// In a zero-delay run, a flop on a deeper clock branch sees its edge a few
// delta cycles after its chain neighbour has already changed, and takes the
// new bit. The kit's models give Q no delay, so these replace them in the
// shift simulation. Function as the kit's Liberty gives it.

`timescale 1ns/1ps

module sg13g2_sdfrbpq_1 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= #0.1 1'b0;
    end else begin
      Q <= #0.1 (SCE ? SCD : D);
    end
  end
endmodule

// Drive strength only
module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

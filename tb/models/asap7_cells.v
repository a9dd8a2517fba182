// Behavioural models of the two kit cells that the RTL instantiates, for our
// own simulations of the RTL
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg q;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) q <= 1'b0;
    else if (!SETN) q <= 1'b1;
    else q <= D;
  end

  assign QN = ~q;

endmodule

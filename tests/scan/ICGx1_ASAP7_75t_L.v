// Behavioural model of the kit's integrated clock gate, which read_liberty leaves out.
module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);

  reg enable_latch;

  // Open while CLK is low. An unknown clock leaves the enable unknown.
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;

endmodule

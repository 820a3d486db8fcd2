// simulation model of the ASAP7 integrated clock gate, for builds outside sign-off
// the latch is open while CLK is low and holds the enable through the high phase
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

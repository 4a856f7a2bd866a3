// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v : simulation model of the kit clock gate
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // enable latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

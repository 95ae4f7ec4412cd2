// Kit clock gate for Verilator
//
// The kit's own model clocks its latch from timing-check wires, which stay
// undriven in Verilator, so its gated clock comes out inverted.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

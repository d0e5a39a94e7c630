// Behavioural model of the kit's clock gate for the project's own simulations.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The latch updates on the falling edge only, so that registers on the
  // rising edge see the enable of the cycle before, as the cell does.
  logic enable_latched;

  initial enable_latched = 1'b0;

  always @(negedge CLK or posedge ENA or posedge SE or negedge ENA or negedge SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

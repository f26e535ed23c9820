// Simulation model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The enable is sampled at the falling edge, which behaves like the cell's
  // latch for zero-delay simulation and needs no latch in the model.
  reg enable_low;

  always @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule

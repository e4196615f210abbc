// Behavioural model of the kit's ICG cells, which the Liberty gives only as a state table
module asap7_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

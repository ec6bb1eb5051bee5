// Behavioural model of the kit's integrated clock gate
// The enable latch is open while CLK is low, so a change of ENA or SE during the high phase
// reaches GCLK only after the next falling edge.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

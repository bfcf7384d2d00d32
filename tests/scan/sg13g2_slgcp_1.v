// clock gate cell for the shift test, which the Liberty-derived cell models leave out
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  // enable latch, transparent while the clock is low
  always @* begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule

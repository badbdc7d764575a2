// ----------------------------------------------------------------------------
// ICGx8DC_ASAP7_75t_SL.v : behavioural model of the kit's clock gate
// ----------------------------------------------------------------------------

module ICGx8DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// fakeram7_64x256.v : behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write cycle also reads, and returns the word as it was before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// ibc_reset_sync.v : reset synchronizer for port and core resets
// ----------------------------------------------------------------------------

module ibc_reset_sync (
  input  clk,
  input  rst_n,
  output port_reset,
  output core_reset
);

  // The flops have no reset pin. An asserted rst_n reaches the outputs by
  // shifting through them, so the clock must run during reset.
  reg sync_first;
  reg sync_second;
  reg core_stage;

  always @(posedge clk) begin
    sync_first <= ~rst_n;
    sync_second <= sync_first;
    core_stage <= sync_second;
  end

  assign port_reset = sync_second;
  assign core_reset = core_stage;

endmodule

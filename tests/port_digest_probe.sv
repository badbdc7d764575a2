// ----------------------------------------------------------------------------
// port_digest_probe.sv : digest of every port at every clock edge
// ----------------------------------------------------------------------------

module port_digest_probe #(
  parameter int WIDTH = 1
) (
  input               clk,
  input [WIDTH - 1:0] ports,
  input               in_beat,
  input               out_beat,
  input               fb_valid
);

  localparam int              WORDS = (2 * WIDTH + 63) / 64;
  localparam longint unsigned PRIME = 64'h0000_0100_0000_01b3;

  longint unsigned digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned edges;
  longint unsigned in_beats;
  longint unsigned out_beats;
  longint unsigned fb_cycles;

  // ==========================================================================
  // Fold of each edge
  // ==========================================================================

  // Each bit goes in as a pair, one for a 1 and one for a 0, so that an
  // unknown or floating bit (both clear) differs from either value.
  bit [WORDS * 64 - 1:0] sample;
  bit [WIDTH - 1:0]      high;
  bit [WIDTH - 1:0]      low;

  always @(posedge clk) begin
    high   = ports;
    low    = ~ports;
    sample = {low, high};
    for (int i = 0; i < WORDS; i++)
      digest = (digest ^ sample[i * 64 +: 64]) * PRIME;
    edges++;
    in_beats  += in_beat === 1'b1;
    out_beats += out_beat === 1'b1;
    fb_cycles += fb_valid === 1'b1;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final
    $display("port digest: %0d edges, %0d ingress beats, %0d result beats, %0d feedback valid cycles, %016h",
             edges, in_beats, out_beats, fb_cycles, digest);

endmodule

bind ibc_rate port_digest_probe #(
  .WIDTH (487)
) u_port_digest (
  .clk      (clk),
  .ports    ({rst_n, in_valid, in_data, in_ready, out_valid, out_data, out_ready, fb_valid, fb_data,
              scan_en, scan_in, scan_out}),
  .in_beat  (in_valid & in_ready),
  .out_beat (out_valid & out_ready),
  .fb_valid (fb_valid)
);

// ----------------------------------------------------------------------------
// read_gate_held.sv : lane 2's map read gate enable held high
// ----------------------------------------------------------------------------

// Deliberate test bug, as the sign-off mutant that holds s3_read at 1 at
// the enable pin of lane 2's read gate: the map is clocked in every cycle
// while its read enable stays as it was. The gate model's latch is forced,
// since a force on the cell's input pin reaches the whole enable net.
module read_gate_held;

  initial begin
    force ibc_rate_tb.dut.u_lane_2.u_map.u_read_gate.u_icg.enable_latched = 1'b1;
  end

endmodule

bind ibc_rate_tb read_gate_held u_read_gate_held ();

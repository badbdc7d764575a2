// ----------------------------------------------------------------------------
// regfile_activity_probe.sv : clock edges and accesses at each gated pin
// ----------------------------------------------------------------------------

package regfile_activity_totals;

  int unsigned     pins;
  int unsigned     reported;
  longint unsigned cycles;
  longint unsigned accesses;
  longint unsigned edges;
  longint unsigned idle_edges;
  longint unsigned missed_edges;

endpackage

module regfile_activity_probe #(
  parameter string PORT = ""
) (
  input block_clock,
  input macro_clock,
  input enable,
  input reset,
  input scan_en
);

  import regfile_activity_totals::*;

  // ==========================================================================
  // Pin name
  // ==========================================================================

  // Named by the wrapper's parent and the wrapper, so that the name does not
  // depend on the testbench, then by the port.
  string name;

  function automatic string wrapper_path(input string path);
    int dots [$];
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        dots.push_back(i);
    if (dots.size() < 3)
      return path;
    return path.substr(dots[dots.size() - 3] + 1, dots[dots.size() - 1] - 1);
  endfunction

  initial begin
    name = {wrapper_path($sformatf("%m")), " ", PORT};
    pins++;
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  int unsigned     clock_edge;
  int unsigned     rises;
  bit              counting;
  bit              access;
  longint unsigned pin_cycles;
  longint unsigned pin_accesses;
  longint unsigned pin_edges;
  longint unsigned pin_idle_edges;
  longint unsigned pin_missed_edges;

  // The first fault ends the run before the testbench's verdict, so that no
  // pass line can follow it.
  task automatic fault(input string text);
    $fatal(1, "gate activity: %s: clock edge %0d: %s", name, clock_edge, text);
  endtask

  // The enable as the macro samples it
  always @(posedge block_clock) begin
    clock_edge++;
    counting = reset === 1'b0 && scan_en === 1'b0;
    if (counting) begin
      if ($isunknown(enable))
        fault("enable unknown");
      access = enable;
    end
  end

  always @(posedge macro_clock)
    rises++;

  // The cycle is closed on the falling edge, after the pin's high phase
  function automatic void close_cycle();
    if (counting) begin
      pin_cycles++;
      pin_edges += rises;
      if (access)
        pin_accesses++;
      if (rises > int'(access))
        pin_idle_edges += rises - int'(access);
      if (access && rises == 0)
        pin_missed_edges++;
    end
    counting = 1'b0;
    rises    = 0;
  endfunction

  always @(negedge block_clock) begin
    longint unsigned idle_before;
    longint unsigned missed_before;
    idle_before   = pin_idle_edges;
    missed_before = pin_missed_edges;
    close_cycle();

    if (pin_missed_edges > missed_before)
      fault("access without an edge");
    else if (pin_idle_edges > idle_before)
      fault("edge without an access");
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // Also printed when a fault or the testbench's watchdog ends the run
  final begin
    close_cycle();
    $display("gate activity: %s: %0d cycles, %0d accesses (%0.1f%%), %0d edges, %0d edges without an access",
             name, pin_cycles, pin_accesses, pin_cycles == 0 ? 0.0 : 100.0 * real'(pin_accesses) / real'(pin_cycles),
             pin_edges, pin_idle_edges);

    cycles       += pin_cycles;
    accesses     += pin_accesses;
    edges        += pin_edges;
    idle_edges   += pin_idle_edges;
    missed_edges += pin_missed_edges;
    reported++;
    if (reported == pins)
      $display("gate activity: %0d pins of the register-file RTL: %0d pin cycles, %0d accesses, %0d edges, %0d edges without an access, %0d accesses without an edge",
               pins, cycles, accesses, edges, idle_edges, missed_edges);
  end

endmodule

// ============================================================================
// Bank slices
// ============================================================================

// The reset and scan enable come from the block, since the wrappers have
// neither.
bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice0 read")) u_slice0_read_activity (
  .block_clock (clk),
  .macro_clock (u_slice0.rclk),
  .enable      (u_slice0.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice0 write")) u_slice0_write_activity (
  .block_clock (clk),
  .macro_clock (u_slice0.wclk),
  .enable      (u_slice0.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice1 read")) u_slice1_read_activity (
  .block_clock (clk),
  .macro_clock (u_slice1.rclk),
  .enable      (u_slice1.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice1 write")) u_slice1_write_activity (
  .block_clock (clk),
  .macro_clock (u_slice1.wclk),
  .enable      (u_slice1.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice2 read")) u_slice2_read_activity (
  .block_clock (clk),
  .macro_clock (u_slice2.rclk),
  .enable      (u_slice2.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice2 write")) u_slice2_write_activity (
  .block_clock (clk),
  .macro_clock (u_slice2.wclk),
  .enable      (u_slice2.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice3 read")) u_slice3_read_activity (
  .block_clock (clk),
  .macro_clock (u_slice3.rclk),
  .enable      (u_slice3.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_sp_64x256 regfile_activity_probe #(.PORT("slice3 write")) u_slice3_write_activity (
  .block_clock (clk),
  .macro_clock (u_slice3.wclk),
  .enable      (u_slice3.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

// ============================================================================
// Map copies
// ============================================================================

bind ibc_sram_tp_128x64 regfile_activity_probe #(.PORT("read")) u_read_activity (
  .block_clock (clk),
  .macro_clock (u_mem.rclk),
  .enable      (u_mem.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_tp_128x64 regfile_activity_probe #(.PORT("write")) u_write_activity (
  .block_clock (clk),
  .macro_clock (u_mem.wclk),
  .enable      (u_mem.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

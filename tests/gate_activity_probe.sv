// ----------------------------------------------------------------------------
// gate_activity_probe.sv : clock edges and accesses at each SRAM clock pin
// ----------------------------------------------------------------------------

package gate_activity_totals;

  int unsigned     pins;
  int unsigned     reported;
  longint unsigned cycles;
  longint unsigned accesses;
  longint unsigned edges;
  longint unsigned idle_edges;
  longint unsigned missed_edges;

endpackage

module gate_activity_probe #(
  parameter string PORT = ""
) (
  input block_clock,
  input macro_clock,
  input enable,
  input reset,
  input scan_en
);

  import gate_activity_totals::*;

  // ==========================================================================
  // Pin name and mode
  // ==========================================================================

  // The pin is named by the wrapper's parent and the wrapper, the two scopes
  // above the probe, so that the name is the same under any testbench.
  string name;
  bit    ungated;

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
    name    = wrapper_path($sformatf("%m"));
    name    = PORT == "" ? name : {name, " ", PORT};
    ungated = $test$plusargs("ungated");
    pins++;
  end

  // ==========================================================================
  // Counts of each cycle
  // ==========================================================================

  int unsigned     clock_edge;
  int unsigned     rises;
  bit              open_cycle;
  bit              access;
  longint unsigned pin_cycles;
  longint unsigned pin_accesses;
  longint unsigned pin_edges;
  longint unsigned pin_idle_edges;
  longint unsigned pin_missed_edges;

  // The run ends at the first fault, before the testbench's verdict, so
  // that no pass line follows an edge that a gate should have removed.
  task automatic fault(input string text);
    $fatal(1, "gate activity: %s: clock edge %0d: %s", name, clock_edge, text);
  endtask

  // Sampled as the macro samples its enable
  always @(posedge block_clock) begin
    clock_edge++;
    open_cycle = reset === 1'b0 && scan_en === 1'b0;
    if (open_cycle) begin
      if ($isunknown(enable))
        fault("enable unknown");
      access = enable;
    end
  end

  always @(posedge macro_clock)
    rises++;

  // A cycle closes on the falling edge, once the pin has had its high phase
  function automatic void close_cycle();
    if (open_cycle) begin
      pin_cycles++;
      pin_edges += rises;
      if (access)
        pin_accesses++;
      if (rises > int'(access))
        pin_idle_edges += rises - int'(access);
      if (access && rises == 0)
        pin_missed_edges++;
    end
    open_cycle = 1'b0;
    rises      = 0;
  endfunction

  always @(negedge block_clock) begin
    longint unsigned idle_before;
    longint unsigned missed_before;
    bit              counted;
    idle_before   = pin_idle_edges;
    missed_before = pin_missed_edges;
    counted       = open_cycle;
    close_cycle();

    if (pin_missed_edges > missed_before)
      fault("access without an edge");
    else if (ungated && counted && pin_edges < pin_cycles)
      fault("no edge in the cycle, but the RTL was taken as ungated (+ungated)");
    else if (!ungated && pin_idle_edges > idle_before)
      fault("edge without an access");
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // Printed at the end of every run, also when a fault or the testbench's
  // watchdog ends it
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
      $display("gate activity: %0d pins of the %s RTL: %0d pin cycles, %0d accesses, %0d edges, %0d edges without an access, %0d accesses without an edge",
               pins, ungated ? "ungated" : "gated", cycles, accesses, edges, idle_edges, missed_edges);
  end

endmodule

// The reset and scan enable are taken from the block, since the wrappers
// have neither.
bind ibc_sram_sp_64x256 gate_activity_probe u_gate_activity (
  .block_clock (clk),
  .macro_clock (u_mem.clk),
  .enable      (u_mem.ce_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_tp_128x64 gate_activity_probe #(.PORT("read")) u_gate_activity_read (
  .block_clock (clk),
  .macro_clock (u_mem.rclk),
  .enable      (u_mem.ren_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

bind ibc_sram_tp_128x64 gate_activity_probe #(.PORT("write")) u_gate_activity_write (
  .block_clock (clk),
  .macro_clock (u_mem.wclk),
  .enable      (u_mem.wen_in),
  .reset       (ibc_rate.core_reset),
  .scan_en     (ibc_rate.scan_en)
);

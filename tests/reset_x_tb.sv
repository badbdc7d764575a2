// ----------------------------------------------------------------------------
// reset_x_tb.sv : unknown values on control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam real PERIOD_NS     = 0.943;
  localparam int  UNKNOWN_EDGES = 4;
  localparam int  RESET_EDGES   = 6;
  localparam int  CHECK_EDGES   = 40;
  localparam int  REPORT_LIMIT  = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  logic         out_ready;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  ibc_rate dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .fb_valid  (fb_valid),
    .fb_data   (fb_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Each macro and clock gate gets a probe on its enables, which counts
  // itself in and reports an unknown value while checking is set.
  bind fakeram7_64x256 reset_x_probe #(
    .WIDTH (2),
    .KIND  ("macro"),
    .NAMES ("{ce_in, we_in}")
  ) u_reset_x_probe (
    .value ({ce_in, we_in})
  );

  // Banks of the register-file derivative. In a build without them the
  // bind has no target, which is only a warning.
  bind fakeregfile_64x64 reset_x_probe #(
    .WIDTH (2),
    .KIND  ("macro"),
    .NAMES ("{ren_in, wen_in}")
  ) u_reset_x_probe (
    .value ({ren_in, wen_in})
  );

  bind fakeregfile_128x64 reset_x_probe #(
    .WIDTH (2),
    .KIND  ("macro"),
    .NAMES ("{ren_in, wen_in}")
  ) u_reset_x_probe (
    .value ({ren_in, wen_in})
  );

  bind ICGx1_ASAP7_75t_R reset_x_probe #(
    .WIDTH (1),
    .KIND  ("gate"),
    .NAMES ("ENA")
  ) u_reset_x_probe (
    .value (ENA)
  );

  bind ICGx8DC_ASAP7_75t_SL reset_x_probe #(
    .WIDTH (1),
    .KIND  ("gate"),
    .NAMES ("ENA")
  ) u_reset_x_probe (
    .value (ENA)
  );

  int macro_count   = 0;
  int gate_count    = 0;
  int unknown_count = 0;
  bit checking      = 1'b0;
  int cycle         = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown({in_ready, out_valid})) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT)
          $error("in_ready = %b, out_valid = %b unknown %0d cycles after reset", in_ready, out_valid,
                 cycle);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int expected_macros;
  int expected_gates;
  int errors;

  initial begin
    errors = 0;

    // Every input unknown for a few edges
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = 'x;
    out_ready = 1'bx;
    fb_valid = 1'bx;
    fb_data = 'x;
    scan_en = 1'bx;
    scan_in = 'x;
    repeat (UNKNOWN_EDGES) @(posedge clk);

    // Reset with idle controls, the data inputs left unknown
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    fb_valid = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_EDGES) @(posedge clk);
    checking = 1'b0;

    // Probe counts, against the netlist's where given
    $display("probes: %0d macros, %0d clock gates", macro_count, gate_count);
    if ($value$plusargs("macros=%d", expected_macros) && macro_count != expected_macros) begin
      errors++;
      $error("%0d macros probed, %0d expected", macro_count, expected_macros);
    end
    if ($value$plusargs("gates=%d", expected_gates) && gate_count != expected_gates) begin
      errors++;
      $error("%0d clock gates probed, %0d expected", gate_count, expected_gates);
    end
    if (macro_count == 0 || gate_count == 0) begin
      errors++;
      $error("no macro or no clock gate probed");
    end

    if (unknown_count)
      $error("reset X: FAIL, %0d unknown control values in %0d cycles", unknown_count, CHECK_EDGES);
    else if (errors)
      $error("reset X: FAIL, %0d errors", errors);
    else
      $display("reset X: PASS, %0d cycles, %0d macros, %0d clock gates", CHECK_EDGES, macro_count,
               gate_count);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// reset_x_probe.sv : unknown-value monitor bound into macros and gates
// ----------------------------------------------------------------------------

module reset_x_probe #(
  parameter int    WIDTH = 1,
  parameter string KIND  = "",
  parameter string NAMES = ""
) (
  input [WIDTH - 1:0] value
);

  // Registration with the bench
  initial begin
    if (KIND == "macro")
      reset_x_tb.macro_count++;
    else
      reset_x_tb.gate_count++;
  end

  // Sampled on falling edges while the bench checks
  always @(negedge reset_x_tb.clk) begin
    if (reset_x_tb.checking && $isunknown(value)) begin
      reset_x_tb.unknown_count++;
      if (reset_x_tb.unknown_count <= reset_x_tb.REPORT_LIMIT)
        $error("%m: %s = %b unknown %0d cycles after reset", NAMES, value, reset_x_tb.cycle);
    end
  end

endmodule

# ----------------------------------------------------------------------------
# ibc_rate_common.sdc : clock, margins and port budgets of both modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode file sets clock_period_ps,
# scan_enable_value and the budgets of the grade before it sources this file.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable selects the mode: low for the function, high for shifting.
set_case_analysis $scan_enable_value [get_ports scan_en]

# ============================================================================
# Operating margins
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they take twice the
# margin. A build reads the views of its own macros alone.
foreach master {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    set views [get_lib_cells -quiet */$master]
    if {[llength $views]} {
        set_timing_derate -early 0.90 -cell_delay $views
        set_timing_derate -late  1.10 -cell_delay $views
    }
}

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Ingress stream (west)
# ============================================================================

set_input_delay  {*}$outside -max $ingress_budget_ps [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0                  [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $ingress_budget_ps [get_ports in_ready]
set_output_delay {*}$outside -min 0                  [get_ports in_ready]

# ============================================================================
# Ranked output stream (east)
# ============================================================================

set_output_delay {*}$outside -max $output_budget_ps [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0                 [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$outside -max $output_budget_ps [get_ports out_ready]
set_input_delay  {*}$outside -min 0                 [get_ports out_ready]

# ============================================================================
# Decision feedback (north)
# ============================================================================

set_input_delay  {*}$outside -max $feedback_budget_ps [get_ports {fb_valid fb_data[*]}]
set_input_delay  {*}$outside -min 0                   [get_ports {fb_valid fb_data[*]}]

# ============================================================================
# Reset (south)
# ============================================================================

# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer. Its delay is bounded to half the functional period so that
# the stage sits near the pin, and hold has no meaning for it.
set_max_delay $reset_budget_ps -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Scan (south)
# ============================================================================

# The tester pads and the chip-level scan routing take 1.6 ns of the 4 ns
# shift period in each direction, which leaves 2.4 ns inside the block. The
# functional mode cuts these paths.
set_input_delay  {*}$outside -max 1600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

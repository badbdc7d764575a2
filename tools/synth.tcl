# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of ibc_rate
# ----------------------------------------------------------------------------
# Words: output folder, top module, thread count, then the RTL files.

lassign $argv output_dir top threads
set sources [lrange $argv 3 end]
source flow/views.tcl

# ============================================================================
# Views and settings
# ============================================================================

set_thread_count $threads
foreach file [liberty_files SS] {
    read_liberty $file
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Registers keep the names and polarity of the RTL, and none are merged, so
# that sign-off can pair them with the RTL and the outline does not shrink
# under a later, more careful synthesis.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(FLOW_CONSTRAINTS)_func.sdc
synthesize -stages $output_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $output_dir/$top.v
report_results      > $output_dir/results.txt
report_cell_usage   > $output_dir/cell_usage.txt
report_estimate     > $output_dir/estimate.txt
report_design_area  > $output_dir/area.txt

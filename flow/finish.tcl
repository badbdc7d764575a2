# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_RESULTS)/route/$::env(FLOW_TOP).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, so that the wells and rails run through. Decap goes
# first where there is room, plain fill in the rest. A gap takes the
# flavor of its neighbours, whose implant it continues.
set fillers {}
foreach flavor $flavors {
    set tag [string map {VT {}} $flavor]
    lappend fillers DECAP*_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Results
# ============================================================================

set results $::env(FLOW_RESULTS)/final
file mkdir $results
write_db $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/$::env(FLOW_TOP).v

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$::env(FLOW_TOP).spef
read_spef $results/$::env(FLOW_TOP).spef

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# handoff_spef.tcl : parasitics of the recovered block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

set results $::env(HANDOFF_DIR)
set top     $::env(FLOW_TOP)
file mkdir $results

# ============================================================================
# Layout
# ============================================================================

# One library sets the units that the wire values of the kit are given in.
read_liberty [lindex [liberty_files SS] 0]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(HANDOFF_DEF)

# The technology LEF has no via resistance. The kit's wire values give it.
source $platform_dir/setRC.tcl

# ============================================================================
# Extraction
# ============================================================================

# The layout tool's own extraction gave 10% more capacitance than the
# open extractor that sign-off runs, and 5 ps less setup slack, so the
# delivered parasitics come from the open extractor. The kit has one set of
# rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$top.spef
puts "handoff_spef: parasitics written to $results/$top.spef"

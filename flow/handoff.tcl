# ----------------------------------------------------------------------------
# handoff.tcl : abstract, netlist and timing model
# ----------------------------------------------------------------------------
# One session for each corner, since with several corners loaded the fast
# model takes the slow clock-to-output. The slow session also writes the
# abstract and the netlist.

source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(FLOW_THREADS)

set corner  $::env(HANDOFF_CORNER)
set results $::env(HANDOFF_DIR)
set top     $::env(FLOW_TOP)
file mkdir $results

define_corners [string tolower $corner]
foreach file [liberty_files $corner] {
    read_liberty $file
}
read_db $::env(HANDOFF_DATABASE)

# ============================================================================
# Constraints
# ============================================================================

# The port driver of the constraints would count into every arc of the
# model, so it is left out while the views are written.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)_func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# ============================================================================
# Parasitics
# ============================================================================

# The delivered parasitics, which handoff_spef.tcl writes, serve both
# corners, since the kit has one set of extraction rules.
read_spef $results/$top.spef

# ============================================================================
# Views
# ============================================================================

# The library is named after the grade, so that the views of the two grades
# can be told apart in a parent's flow.
write_timing_model -library_name $::env(HANDOFF_LIBRARY)_[string tolower $corner] $results/${top}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef $results/$top.lef
    write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/$top.v
}
puts "handoff: $corner views written to $results"

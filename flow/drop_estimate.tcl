# ----------------------------------------------------------------------------
# drop_estimate.tcl : static drop of a placed database, before routing
# ----------------------------------------------------------------------------
# An early estimate of the drop on each rail with the grid of the floorplan,
# for a derivative whose grid is smaller than the delivered block's: cell
# power at the SS corner from a uniform input activity (DROP_ACTIVITY, 0.2
# by default) at the functional clock, and the macros at their Liberty
# power. Sign-off's drop, with the workload's activity, extracted wires and
# the specification's macro power, is the figure that counts.

set design_input $::env(FLOW_DATABASE)
source [file join [file dirname [info script]] setup.tcl]

set activity [expr {[info exists ::env(DROP_ACTIVITY)] ? $::env(DROP_ACTIVITY) : 0.2}]
estimate_parasitics -placement
set_power_activity -input -activity $activity
report_power -corner ss

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss
}

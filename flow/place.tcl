# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and legal placement
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_RESULTS)/floorplan/$::env(FLOW_TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]

# ============================================================================
# Global placement
# ============================================================================

# scan_en gets its own tree after the flops have places, so the placer's
# repair must leave it alone.
# The density is that of the delivered block, unless a derivative's flow
# gives its own (FLOW_PLACE_DENSITY).
set_dont_touch [get_nets scan_en]
set density [expr {[info exists ::env(FLOW_PLACE_DENSITY)] ? $::env(FLOW_PLACE_DENSITY) : 0.62}]
global_placement -timing_driven -routability_driven -density $density

# The legalizer takes every blockage as hard, also those of the macro pin
# channels, so these end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ============================================================================
# Scan chains
# ============================================================================

unset_dont_touch [get_nets scan_en]
stitch_scan_chains 16
buffer_scan_enable 12.0
global_connect

# ============================================================================
# Ports and electrical repair
# ============================================================================

buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# scan_en is a constant in both modes, so the timer sees no slew on its tree
# and repair leaves it alone. The tree is repaired once with the constant
# lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

file mkdir $::env(FLOW_RESULTS)/place
write_db $::env(FLOW_RESULTS)/place/$::env(FLOW_TOP).odb
write_def $::env(FLOW_RESULTS)/place/$::env(FLOW_TOP).def

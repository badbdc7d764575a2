# ----------------------------------------------------------------------------
# route.tcl : global route, repair and detailed route
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_RESULTS)/cts/$::env(FLOW_TOP).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set reports $::env(FLOW_RESULTS)/route
file mkdir $reports

# ============================================================================
# Map pin column
# ============================================================================

# Vias 4 are kept off the pin column of the map SRAMs, from 30 nm west of
# their edge. A via closer to these 24 nm pins needs a minimum-area patch,
# which the router grows east into the view's supply rails.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set via4        [[[ord::get_db] getTech] findLayer V4]
set strip_west -0.030
set strip_east  0.060
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $via4 \
            [expr {[$box xMin] + round($strip_west * $dbu)}] [$box yMin] \
            [expr {[$box xMin] + round($strip_east * $dbu)}] [$box yMax]
    }
}

# ============================================================================
# Global route
# ============================================================================

# M2 and M3 lose a share for pin access under the dense rows.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The router writes a congestion report only where it finds congestion, so
# an earlier run's report is removed first.
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# A run that judges a floorplan at global route stops here
# (FLOW_GLOBAL_ONLY), with the first global routes and their paths.
# Its route guides and congestion report are read by region with
# flow/congestion_regions.py; a report with no entry is written where the
# router found no congestion.
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay max -format full_clock_expanded
    if {![file exists $reports/congestion.rpt]} {
        close [open $reports/congestion.rpt w]
    }
    write_guides $reports/first_global.guides
    write_db $reports/$::env(FLOW_TOP)_first_global.odb
    exit
}

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $reports/$::env(FLOW_TOP)_global.odb

# ============================================================================
# Detailed route
# ============================================================================

# M1 carries the cell pins and their access alone, as global routing planned.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# The kit's LEF has no antenna rules and no diode cell, so the check finds
# nothing to repair. It stays in the flow for a kit that has them.
check_antennas -report_file $reports/antenna.rpt

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db $reports/$::env(FLOW_TOP).odb
write_def $reports/$::env(FLOW_TOP).def

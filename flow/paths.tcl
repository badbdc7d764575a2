# ----------------------------------------------------------------------------
# paths.tcl : setup paths of a saved database at SS
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_DATABASE)
source [file join [file dirname [info script]] setup.tcl]

# A database with the clock trunk has a built tree, whose clocks are then
# propagated.
if {[[ord::get_db_block] findInst clock_trunk_1] ne "NULL"} {
    set ::clock_tree_built 1
    read_sdc -mode func  $::env(FLOW_CONSTRAINTS)_func.sdc
    read_sdc -mode shift $::env(FLOW_CONSTRAINTS)_shift.sdc
    set_mode func
}

# ============================================================================
# Parasitics
# ============================================================================

# Routed wires are extracted, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Reports
# ============================================================================

# One path for each endpoint, down to PATHS_SLACK_PS, so that every failing
# endpoint can be put in its class.
set slack_most [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0}]
set count      [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5000}]

puts "paths: [expr {$routed ? {extracted} : {placement estimate}}], clock tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? {built} : {ideal}}]"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack_most -fields {input_pins fanout} -format full_clock_expanded > $::env(PATHS_REPORT)
puts "paths: written to $::env(PATHS_REPORT)"

# ============================================================================
# SRAM clock gates
# ============================================================================

# The clock-gating check at the enable of each gate that drives an SRAM
# clock pin, whatever its slack.
foreach macro_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {![get_property $macro_pin is_clock]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} {
            with_output_to_variable text {
                report_checks -path_delay max -to [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -format end
            }
            regexp {\n(\S+/ENA) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> endpoint required arrival slack
            puts [format "paths: SRAM gate %-40s for %-28s enable slack %s ps" $endpoint \
                [get_full_name $macro_pin] $slack]
        }
    }
}

# ----------------------------------------------------------------------------
# check.tcl : constraint, macro and supply checks of a placed block
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_RESULTS)/place/$::env(FLOW_TOP).odb
set faults {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Queries of the constraints are watched while they are read. A query that
# finds nothing is a fault unless it asked to be quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::faults "constraint names nothing: QUERY $args"
        }
        return $found
    }]
}
source [file join [file dirname [info script]] setup.tcl]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# An endpoint counts as unconstrained when no mode times it, by a clock or by
# a delay bound.
proc timed {name} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    expr {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]}
}
set untimed {}
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name] && ![timed $name]} {
            lappend names $name
        }
    }
    dict set untimed $mode $names
}
set_mode func
foreach name [dict get $untimed func] {
    if {$name in [dict get $untimed shift]} {
        lappend faults "unconstrained endpoint: $name"
    }
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "macro not fixed: $name"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro outside the core: $name"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro off the manufacturing grid: $name"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros overlap: $name and [$other getName]"
        }
    }
    lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}
if {[catch {check_placement} message]} {
    lappend faults "placement: $message"
}

# ============================================================================
# Verdict
# ============================================================================

foreach fault [lrange $faults 0 49] {
    puts "check: $fault"
}
if {[llength $faults]} {
    error "check: [llength $faults] faults"
}
puts "check: constraints, endpoints, macros and supplies are clean"

# ----------------------------------------------------------------------------
# eco_leak.tcl : leakage recovery by swaps to RVT
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_ECO_START)
set results $::env(FLOW_RESULTS)/eco_leak
file mkdir $results

# The placed database, on which this stage was first tried, has no tree yet
# and is timed with ideal clocks.
set ::clock_tree_built [expr {[file tail [file dirname $design_input]] ne "place"}]

# ============================================================================
# Views, design and modes
# ============================================================================

# Corners can be named only before the first library is read, so the typical
# corner of the leakage figures joins the setup's corners here, with its
# libraries read before the constraints name any cell. It is timed in the
# functional mode but never judged.
rename define_corners flow_define_corners
proc define_corners {args} {
    flow_define_corners {*}$args tt
    foreach file [liberty_files TT] {
        read_liberty -corner tt $file
    }
}
source [file join [file dirname [info script]] setup.tcl]
rename define_corners {}
rename flow_define_corners define_corners

# RVT is barred during closure and is the target of every swap here.
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

# ============================================================================
# Parasitics
# ============================================================================

# An extracted SPEF beside the start database is read as it is. Extraction is
# not run here because it drops the router's patches from the database that
# this stage writes. A routed database without its guides falls back to the
# placement estimate, and the report says which was used.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [file rootname $design_input].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} elseif {$routed && ![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ============================================================================
# Guards and targets
# ============================================================================

# Times in ps. A mode and corner whose start slack is under the guard may not
# get worse than at the start. A cell is tried only with the allowance above
# the setup guard, and a flip-flop also above the hold guard, since RVT asks
# more hold time.
set setup_guard    20.0
set hold_guard     5.0
set swap_allowance 5.0
set rvt_min_pct    30
set slvt_max_pct   32

set judged_scenes {
    ss       {func  SS}
    ff       {func  FF}
    shift_ss {shift SS}
    shift_ff {shift FF}
}

# ============================================================================
# Measures
# ============================================================================

proc worst_slack {scene side} {
    set worst 1e30
    foreach path [find_timing_paths -scenes $scene -path_delay $side] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc timing_summary {} {
    set summary {}
    foreach scene [dict keys $::judged_scenes] {
        dict set summary $scene max [worst_slack $scene max]
        dict set summary $scene min [worst_slack $scene min]
    }
    dict set summary slew        [sta::max_slew_violation_count]
    dict set summary capacitance [sta::max_capacitance_violation_count]
    dict set summary fanout      [sta::max_fanout_violation_count]
    return $summary
}

# Macros, taps, fill and decap are left out of the count.
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock]
          && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
          && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
          && [$inst getPlacementStatus] ni {NONE UNPLACED}}
}

proc flavor_counts {} {
    set counts {SLVT 0 LVT 0 RVT 0 other 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted $inst]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc total_cells {counts} {
    tcl::mathop::+ {*}[dict values $counts]
}

# Swaps still needed for both shares, zero once they are met.
proc swaps_short {counts} {
    set total [total_cells $counts]
    set rvt_short  [expr {($::rvt_min_pct * $total + 99) / 100 - [dict get $counts RVT]}]
    set slvt_extra [expr {[dict get $counts SLVT] - $::slvt_max_pct * $total / 100}]
    expr {max(0, $rvt_short, $slvt_extra)}
}

proc tt_leakage {} {
    with_output_to_variable text { report_power -scene tt -digits 4 }
    set leakage {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            dict set leakage $group $watts
        }
    }
    dict set leakage Cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational]
                                  + [dict get $leakage Clock]}]
    return $leakage
}

# Worst setup and hold slack at the pins of a cell other than its clock, over
# all scenes. A flip-flop's data pins carry its own setup and hold checks.
# Unconstrained pins count as 1e30.
proc cell_slack {cell side} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc timing_holds {} {
    set now [timing_summary]
    foreach scene [dict keys $::judged_scenes] {
        foreach side {max min} {
            if {[dict get $now $scene $side] < [dict get $::floor $scene $side]} {
                return 0
            }
        }
    }
    foreach check {slew capacitance fanout} {
        if {[dict get $now $check] > [dict get $::start_timing $check]} {
            return 0
        }
    }
    return 1
}

proc swap_cells {swaps column} {
    foreach swap $swaps {
        replace_cell [lindex $swap 0] [lindex $swap $column]
    }
}

# ============================================================================
# Start figures
# ============================================================================

set start_timing  [timing_summary]
set start_counts  [flavor_counts]
set start_leakage [tt_leakage]

set floor {}
foreach scene [dict keys $judged_scenes] {
    dict set floor $scene max [expr {min($setup_guard, [dict get $start_timing $scene max])}]
    dict set floor $scene min [expr {min($hold_guard, [dict get $start_timing $scene min])}]
}

# ============================================================================
# Candidates
# ============================================================================

# Every counted LVT or SLVT cell whose RVT twin exists, outside the clock
# network, so that insertion delay and skew stay as closed. A candidate is
# the timer's cell, its name, its master, the RVT twin, the flavor tag and its
# setup and hold slack.
set twins {}
set candidates {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem tag]} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![counted $inst] || [$inst isDoNotTouch]} {
        continue
    }
    if {![dict exists $twins $master]} {
        dict set twins $master [llength [get_lib_cells -quiet */${stem}R]]
    }
    if {![dict get $twins $master]} {
        continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }

    # The scan-enable tree is constant under case analysis in both modes, so
    # this timer sees no slew on it, while sign-off does. A build that sets
    # FLOW_ECO_KEEP_SCAN_ENABLE leaves it as closed.
    if {[info exists ::env(FLOW_ECO_KEEP_SCAN_ENABLE)] && [string match scan_enable_* [get_full_name $cell]]} {
        continue
    }
    lappend candidates [list $cell [get_full_name $cell] $master ${stem}R $tag \
                            [cell_slack $cell max] [cell_slack $cell min]]
}

# Largest setup slack first, then largest hold slack, then by name, each sort
# keeping the order of the one before. SLVT cells go first while their share
# is over its cap.
set candidates [lsort -index 1 $candidates]
set candidates [lsort -real -decreasing -index 6 $candidates]
set candidates [lsort -real -decreasing -index 5 $candidates]
set start_total [total_cells $start_counts]
if {100 * [dict get $start_counts SLVT] > $slvt_max_pct * $start_total} {
    set candidates [concat [lsearch -all -inline -index 4 -exact $candidates SL] \
                           [lsearch -all -inline -index 4 -exact $candidates L]]
}
puts "eco: [llength $candidates] candidates, [swaps_short $start_counts] swaps needed"

# ============================================================================
# Swaps
# ============================================================================

# A batch is swapped and timed at once. A batch that breaks a guard is taken
# back and retried in halves, down to single cells, which are then refused.
set counts     $start_counts
set queue      $candidates
set position   0
set batch_size 256
set accepted   {}
set refused    {}
set passed_by  0
set trials     0

while {[swaps_short $counts] > 0 && $position < [llength $queue]} {
    set limit [expr {min($batch_size, [swaps_short $counts])}]
    set batch {}
    while {[llength $batch] < $limit && $position < [llength $queue]} {
        set candidate [lindex $queue $position]
        incr position
        set cell [lindex $candidate 0]
        if {[cell_slack $cell max] < $setup_guard + $swap_allowance
            || ([get_property $cell is_sequential] && [cell_slack $cell min] < $hold_guard + $swap_allowance)} {
            incr passed_by
            continue
        }
        lappend batch $candidate
    }
    if {![llength $batch]} {
        break
    }

    swap_cells $batch 3
    incr trials
    if {[timing_holds]} {
        foreach swap $batch {
            lappend accepted [lrange $swap 1 3]
            dict incr counts [dict get {SL SLVT L LVT} [lindex $swap 4]] -1
            dict incr counts RVT
        }
        set batch_size [expr {min(2 * $batch_size, 2048)}]
        continue
    }

    swap_cells $batch 2
    if {[llength $batch] == 1} {
        lappend refused [lindex $batch 0 1]
        continue
    }
    set batch_size [expr {max(1, [llength $batch] / 2)}]
    set queue [concat $batch [lrange $queue $position end]]
    set position 0
}

puts "eco: [llength $accepted] swaps kept, [llength $refused] refused, $passed_by passed by, $trials batches timed"

# ============================================================================
# Results
# ============================================================================

set final_timing  [timing_summary]
set final_counts  [flavor_counts]
set final_leakage [tt_leakage]

write_db  $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/$::env(FLOW_TOP).v

set swap_file [open $results/swaps.txt w]
foreach swap $accepted {
    puts $swap_file [join $swap \t]
}
close $swap_file

# ============================================================================
# Report
# ============================================================================

proc share {counts flavor} {
    format %.1f [expr {100.0 * [dict get $counts $flavor] / [total_cells $counts]}]
}

proc slack_text {value} {
    expr {$value > 1e29 ? "none" : [format %.1f $value]}
}

set report [open $results/leakage.txt w]
puts $report "Leakage recovery of $::env(FLOW_TOP)"
puts $report ""
puts $report [format "%-12s %s" start $design_input]
puts $report [format "%-12s %s" parasitics $parasitics]
puts $report [format "%-12s %d kept, %d refused, %d passed by, %d batches timed" swaps \
                  [llength $accepted] [llength $refused] $passed_by $trials]
puts $report [format "%-12s setup %.1f ps, hold %.1f ps" guards $setup_guard $hold_guard]

puts $report ""
puts $report "TT leakage (uW)"
puts $report [format "  %-16s %10s %10s %8s" group before after change]
foreach {group label} {Cells "standard cells" Macro macros Total total} {
    set before [expr {1e6 * [dict get $start_leakage $group]}]
    set after  [expr {1e6 * [dict get $final_leakage $group]}]
    set change [expr {$before > 0 ? 100.0 * ($after - $before) / $before : 0.0}]
    puts $report [format "  %-16s %10.2f %10.2f %7.1f%%" $label $before $after $change]
}

puts $report ""
puts $report "Vt shares of placed standard cells, taps, fill and decap left out (%)"
puts $report [format "  %-16s %10s %10s %8s" flavor before after limit]
foreach {flavor limit} [list SLVT "<= $slvt_max_pct" LVT "" RVT ">= $rvt_min_pct"] {
    puts $report [format "  %-16s %10s %10s %8s" $flavor [share $start_counts $flavor] [share $final_counts $flavor] $limit]
}
puts $report [format "  %-16s %10d %10d" cells [total_cells $start_counts] [total_cells $final_counts]]

puts $report ""
puts $report "Worst slack (ps)"
puts $report [format "  %-6s %-6s %10s %10s %10s %10s" mode corner "setup" "" "hold" ""]
puts $report [format "  %-6s %-6s %10s %10s %10s %10s" "" "" before after before after]
foreach {scene label} $judged_scenes {
    puts $report [format "  %-6s %-6s %10s %10s %10s %10s" {*}$label \
                      [slack_text [dict get $start_timing $scene max]] [slack_text [dict get $final_timing $scene max]] \
                      [slack_text [dict get $start_timing $scene min]] [slack_text [dict get $final_timing $scene min]]]
}
puts $report [format "  %-13s %10d %10d" "slew misses" [dict get $start_timing slew] [dict get $final_timing slew]]
puts $report [format "  %-13s %10d %10d" "load misses" [dict get $start_timing capacitance] [dict get $final_timing capacitance]]
puts $report [format "  %-13s %10d %10d" "fanout misses" [dict get $start_timing fanout] [dict get $final_timing fanout]]

if {[llength $refused]} {
    puts $report ""
    puts $report "Refused cells"
    foreach name $refused {
        puts $report "  $name"
    }
}
close $report

if {[swaps_short $final_counts] > 0} {
    error "eco: the Vt shares are not met, [swaps_short $final_counts] swaps short"
}

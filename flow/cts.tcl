# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, register tree, macro clocks and repair
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_RESULTS)/place/$::env(FLOW_TOP).odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ============================================================================
# Macro clock pins
# ============================================================================

# The SRAM clock pins leave the clock net while the tree is built, so that
# the builder does not clock them on a branch of their own ahead of the
# flip-flops. Where an SRAM clock pin sits behind a clock gate of its own,
# the gate's clock pin leaves the net in its place.
proc macro_pins_behind {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return {}
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return {}
    }
    lmap load [$gated getITerms] { expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]} }
}

set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [llength [macro_pins_behind $inst]]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}

# ============================================================================
# Trunk
# ============================================================================

# The root stands at the centroid of the flip-flop and macro clock pins.
set sinks $macro_clocks
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend sinks [$inst findITerm CLK]
    }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set root_x [expr {$sum_x / [llength $sinks] / $dbu}]
set root_y [expr {$sum_y / [llength $sinks] / $dbu}]

# Three large buffers share the way from the pin east along the clock strip
# under the first bank and then north to the root. The third is the root.
# Where the first bank stands flush with the south edge and has no strip
# under it (FLOW_TRUNK_START=bank_corner), the pin's wire crosses over the
# bank to the first buffer at its southeast corner, and the other two share
# the way from there east and then north to the root.
lassign [[$block findBTerm clk] getFirstPinLocation] placed pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set strip_y 6.0
set trunk_start [expr {[info exists ::env(FLOW_TRUNK_START)] ? $::env(FLOW_TRUNK_START) : "strip"}]
if {$trunk_start eq "bank_corner"} {
    set corner_bank ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"
            && ($corner_bank eq "" || [[$inst getBBox] yMin] < [[$corner_bank getBBox] yMin])} {
            set corner_bank $inst
        }
    }
    set corner_x [expr {[[$corner_bank getBBox] xMax] / double($dbu) + 2.5}]
    set corner_y [expr {[[$corner_bank getBBox] yMin] / double($dbu) + 1.0}]
}
set east_run  [expr {$root_x - $pin_x}]
set north_run [expr {$root_y - $strip_y}]
set trunk_buffers {}
set net $clock_net
for {set stage 1} {$stage <= 3} {incr stage} {
    if {$trunk_start eq "bank_corner"} {
        set run_east  [expr {$root_x - $corner_x}]
        set run_north [expr {$root_y - $corner_y}]
        set distance [expr {($run_east + $run_north) * ($stage - 1) / 2.0}]
        if {$distance <= $run_east} {
            set location [list [expr {$corner_x + $distance}] $corner_y]
        } else {
            set location [list $root_x [expr {$corner_y + $distance - $run_east}]]
        }
    } else {
        set distance [expr {($east_run + $north_run) * $stage / 3.0}]
        if {$distance <= $east_run} {
            set location [list [expr {$pin_x + $distance}] $strip_y]
        } else {
            set location [list $root_x [expr {$strip_y + $distance - $east_run}]]
        }
    }
    set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$net getName] \
        -location $location -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    lappend trunk_buffers $buffer
}
set root_net $net
set trunk_buffers_insts {}
foreach buffer $trunk_buffers {
    set_dont_touch $buffer
    lappend trunk_buffers_insts [$block findInst [get_full_name $buffer]]
}
puts [format "cts: root at %.1f %.1f um, net %s" $root_x $root_y [$root_net getName]]

detailed_placement

# ============================================================================
# Register tree
# ============================================================================

clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40
report_cts

# ============================================================================
# Trunk rule
# ============================================================================

# The tree builder buffers the clock once more at the pin, and puts its own
# rule of double spacing at minimum width on the trunk nets, so the trunk rule
# is set after the tree on every net from that buffer to the root. Double
# width is not in the kit's table of widths, which the router then writes as
# taper at minimum width. The rule takes the first wide width of the table
# (120 nm on M4 and M5, 160 nm on M6 and M7) with the wide-metal spacing of
# 72 nm. The 2 um stub from the pin is left at minimum width, since a wide
# wire on the M7 pin breaks the rectangle-only rule.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
set root_buffer [$block findInst [get_full_name [lindex $trunk_buffers end]]]
set net $clock_net
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1} {
        error "cts: trunk net [$net getName] has [llength $loads] loads"
    }
    if {$net ne $clock_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        puts "cts: trunk rule on [$net getName]"
    }
    if {[lindex $loads 0] eq $root_buffer} {
        break
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
}

# ============================================================================
# Macro clocks at the leaves
# ============================================================================

# Leaf buffers of the ungated tree: reached from the root through buffers
# alone, with flip-flops as loads.
proc ungated_leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

# An SRAM clock pin loads 25 fF, as much as a whole cluster of flip-flops,
# and made the leaf that took it 100 ps late. Each SRAM therefore gets a
# leaf buffer of its own on the branch of the nearest leaf, so that it is
# clocked with those flops. An SRAM clock gate takes the place of that
# buffer: it hangs on the branch of the leaf nearest to its SRAM pin and
# stands where the buffer would, so that the gated pin arrives as the
# buffered one did.
set leaves [ungated_leaf_buffers $root_net]
set macros {}
foreach iterm $macro_clocks {
    dict lappend macros [[$iterm getInst] getName] $iterm
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Register-file slices of the derivative's banks have a read and a write
# gate each, and slice j of both banks stands at one height, so the nearest
# leaves would collect four to eight gates on one branch (design review
# DR-56). Each slice therefore gets a leaf driver of its own beside its
# gates, on the net that feeds the nearest leaf's driver, so that its gates
# are clocked at the level of the leaves' inputs, as a single gate is.
set slice_gates {}
dict for {name pins} $macros {
    set gate [$block findInst $name]
    set macro_pins [macro_pins_behind $gate]
    if {[llength $macro_pins] == 1 && [[[[lindex $macro_pins 0] getInst] getMaster] getName] eq "fakeregfile_64x64"} {
        dict lappend slice_gates [[[lindex $macro_pins 0] getInst] getName] [list $gate [lindex $macro_pins 0] $pins]
        dict unset macros $name
    }
}
dict for {slice entries} $slice_gates {
    set gate_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        lassign $entry gate macro_pin pins
        lassign [$macro_pin getAvgXY] found x y
        set box [[$macro_pin getInst] getBBox]
        set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {round($x + $side * $dbu) - ($side < 0 ? $width : 0)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        set sum_x [expr {$sum_x + $x + ($side + ($side < 0 ? -2.0 : 2.0)) * $dbu}]
        set sum_y [expr {$sum_y + $y}]
        lappend gate_pins {*}$pins
    }
    set driver_x [expr {$sum_x / [llength $entries]}]
    set driver_y [expr {$sum_y / [llength $entries]}]
    lassign [nearest_leaf $leaves $driver_x $driver_y] leaf leaf_distance
    set branch [[$leaf findITerm A] getNet]
    set parent [$branch getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]
        && [$parent getInst] ni $trunk_buffers_insts} {
        set branch [[[$parent getInst] findITerm A] getNet]
    }
    foreach iterm $gate_pins {
        $iterm connect $branch
    }
    set driver [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL \
        -load_pins [lmap iterm $gate_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] \
        -buffer_name clock_slice -net_name clock_slice]
    set driver_inst [$block findInst [get_full_name $driver]]
    set farthest 0.0
    foreach iterm $gate_pins {
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, (abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
    }
    puts [format "cts: slice %s: %d gates on leaf driver %s from net %s, gates within %.1f um, nearest leaf %s %.1f um away" \
        $slice [llength $gate_pins] [$driver_inst getName] [$branch getName] $farthest [$leaf getName] \
        [expr {$leaf_distance / double($dbu)}]]
}

dict for {name pins} $macros {
    set gate [$block findInst $name]
    set macro_pins [macro_pins_behind $gate]
    if {[llength $macro_pins] == 0} {
        set gate ""
        set macro_pins $pins
    }
    lassign [[lindex $macro_pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set branch [[$best findITerm A] getNet]
    foreach iterm $pins {
        $iterm connect $branch
    }

    # The buffer stands 3 um out from the macro edge that holds the pins.
    set box [[[lindex $macro_pins 0] getInst] getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
    set location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]]
    if {$gate ne ""} {
        set width [[$gate getMaster] getWidth]
        set gate_x [expr {round($x + $side * $dbu) - ($side < 0 ? $width : 0)}]
        $gate setLocation $gate_x [expr {round($y)}]
        $gate setPlacementStatus PLACED
        puts [format "cts: gate %s of %s on the branch of leaf %s, %.1f um away" $name \
            [[[lindex $macro_pins 0] getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL \
        -load_pins [lmap iterm $pins { get_pins "$name/[[$iterm getMTerm] getName]" }] \
        -location $location -buffer_name clock_macro -net_name clock_macro
    puts [format "cts: %s clocked beside leaf %s, %.1f um away" $name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

reorder_scan_chains

# ============================================================================
# Constraints with the built tree
# ============================================================================

set ::clock_tree_built 1
read_sdc -mode func  $::env(FLOW_CONSTRAINTS)_func.sdc
read_sdc -mode shift $::env(FLOW_CONSTRAINTS)_shift.sdc
set_mode func

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# Hold is repaired to 5 ps, since routed and extracted wires read some
# short paths a few ps faster than the placement estimate.
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

file mkdir $::env(FLOW_RESULTS)/cts
write_db $::env(FLOW_RESULTS)/cts/$::env(FLOW_TOP).odb
write_def $::env(FLOW_RESULTS)/cts/$::env(FLOW_TOP).def

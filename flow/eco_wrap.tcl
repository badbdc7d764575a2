# ----------------------------------------------------------------------------
# eco_wrap.tcl : generation-wrap change in metal on spare cells
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_ECO_START)
set results $::env(FLOW_RESULTS)/eco_wrap
file mkdir $results
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ============================================================================
# Taps of the patch in the recovered netlist
# ============================================================================

# Each signal of the patch is an existing net, named with the cell pin that
# drives it. The names hold for this database only, so a driver that differs
# stops the stage before anything is changed. The nets were found by matching
# their functions of the registers with the patch's signals, and the
# equivalence checks against the patched RTL prove the result.
set taps {
    tag_gen0_n    _010964_  {u_fb.write_tag[1]$_DFFE_PP_/QN}
    tag_gen1_n    _010965_  {u_fb.write_tag[2]$_DFFE_PP_/QN}
    gen0_n        _010452_  {u_fb.generation[0]$_DFFE_PP_/QN}
    gen1          _036137_  _072124_/Y
    gen1_n        _010453_  {u_fb.generation[1]$_DFFE_PP_/QN}
    pick_valid_n  _036516_  _072495_/Y
    head_row_n    _034614_  _070605_/Y
    pop_blocked   _016259_  _052931_/Y
    tag_gen0_next _036992_  _072970_/Y
    tag_gen1_next _036997_  _072975_/Y
    reset_n       net1201   rebuffer1201/Y
    reset         net1207   rebuffer1207/Y
}

set tap_nets {}
foreach {signal name driver} $taps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of $signal is missing"
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$found ne [list $driver]} {
        error "eco: net $name of $signal is driven by $found, not $driver"
    }
    dict set tap_nets $signal $net
}

# ============================================================================
# Spare cells of the lane group nearest the feedback unit
# ============================================================================

# hold = head_row & pick_valid & (write_tag[2:1] != generation). The pop is
# pop_n = (A1 & A2) | pop_blocked in one AO21, whose B input takes
# pop_blocked | hold instead, so that the late inputs of the pop keep their
# path. The two tag bits get the synchronous reset of the patch in front of
# their D pins. The group has no tie to logic one, so an AO22 takes each of
# its products twice.
set gates {
    spare_lanes2_16  XOR2x1_ASAP7_75t_L   {A tag_gen0_n  B gen0_n}                                       Y gen_diff0
    spare_lanes2_3   INVx2_ASAP7_75t_L    {A tag_gen1_n}                                                 Y tag_gen1
    spare_lanes2_7   NAND2x1_ASAP7_75t_L  {A tag_gen1_n  B gen1}                                         Y gen1_rose_n
    spare_lanes2_8   NAND2x1_ASAP7_75t_L  {A tag_gen1    B gen1_n}                                       Y gen1_fell_n
    spare_lanes2_9   NAND2x1_ASAP7_75t_L  {A gen1_rose_n B gen1_fell_n}                                  Y gen_diff1
    spare_lanes2_10  NOR2x1_ASAP7_75t_L   {A gen_diff0   B gen_diff1}                                    Y gen_same
    spare_lanes2_4   INVx2_ASAP7_75t_L    {A gen_same}                                                   Y gen_differs
    spare_lanes2_11  NOR2x1_ASAP7_75t_L   {A pick_valid_n B head_row_n}                                  Y row_pick
    spare_lanes2_13  AO22x1_ASAP7_75t_L   {A1 row_pick   A2 gen_differs B1 pop_blocked B2 pop_blocked}   Y pop_held
    spare_lanes2_14  AO22x1_ASAP7_75t_L   {A1 tag_gen0_next A2 reset_n B1 tag_gen0_next B2 reset_n}     Y tag_gen0_kept
    spare_lanes2_5   INVx2_ASAP7_75t_L    {A tag_gen1_next}                                              Y tag_gen1_next_n
    spare_lanes2_12  NOR2x1_ASAP7_75t_L   {A tag_gen1_next_n B reset}                                    Y tag_gen1_kept
}

# Existing pins moved from a tapped net to a new one
set moves {
    _052932_                        B  pop_blocked    pop_held
    {u_fb.write_tag\[1\]$_DFFE_PP_}  D  tag_gen0_next  tag_gen0_kept
    {u_fb.write_tag\[2\]$_DFFE_PP_}  D  tag_gen1_next  tag_gen1_kept
}

foreach {name master inputs output signal} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $name is not a $master"
    }
    if {[[$inst findITerm $output] getNet] ne "NULL"} {
        error "eco: spare $name is already in use"
    }
}

foreach {name pin tap signal} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is missing"
    }
    if {[[$inst findITerm $pin] getNet] ne [dict get $tap_nets $tap]} {
        error "eco: $name/$pin is not on the net of $tap"
    }
}

# ============================================================================
# Netlist change
# ============================================================================

global_route -start_incremental

set changed {}
foreach {name master inputs output signal} $gates {
    set net [odb::dbNet_create $block eco_wrap_$signal]
    $net setSigType SIGNAL
    dict set tap_nets $signal $net
    lappend changed $net
}

foreach {name master inputs output signal} $gates {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect [dict get $tap_nets $source]
        if {$tie ni $changed} {
            lappend changed $tie
        }
        if {[dict get $tap_nets $source] ni $changed} {
            lappend changed [dict get $tap_nets $source]
        }
    }
    [$inst findITerm $output] connect [dict get $tap_nets $signal]
    $inst setDoNotTouch 1
}

foreach {name pin tap signal} $moves {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $signal]
}

# The spare ties are held again, as the flow left them
foreach net $changed {
    if {[string match spare_*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/congestion.rpt

detailed_route -output_drc $results/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $results/antenna.rpt

# ============================================================================
# Results
# ============================================================================

write_db  $results/$::env(FLOW_TOP).odb
write_def $results/$::env(FLOW_TOP).def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $results/$::env(FLOW_TOP).v

set report [open $results/changes.txt w]
puts $report "Generation-wrap change of $::env(FLOW_TOP)"
puts $report ""
puts $report "Spare cells used"
foreach {name master inputs output signal} $gates {
    puts $report [format "  %-18s %-22s %s" $name $master eco_wrap_$signal]
}
puts $report ""
puts $report "Nets rerouted"
foreach net $changed {
    puts $report "  [$net getName]"
}
close $report
puts "eco: [expr {[llength $gates] / 5}] spare cells used, [llength $changed] nets rerouted"

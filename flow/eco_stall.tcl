# ----------------------------------------------------------------------------
# eco_stall.tcl : write-engine and issue stall change on spare cells
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_ECO_START)
set results $::env(FLOW_RESULTS)/eco_stall
file mkdir $results
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ============================================================================
# Taps of the patch in the generation-wrap netlist
# ============================================================================

# The four bits of the age block, age_block = issue_valid ? next_block + 1 :
# next_block, each an existing net with nine loads: the next-block register's
# input and one input of each of the eight entries' age subtractors. The names
# hold for this database only, so a driver that differs stops the stage
# before anything is changed.
set taps {
    age0  _036398_  _072377_/Y
    age1  _036402_  _072381_/Y
    age2  _036404_  _072383_/Y
    age3  _036406_  _072385_/Y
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
# Spare cells
# ============================================================================

# The group below the feedback unit (lanes0, 62 um under the age
# subtractors) is the nearest with free logic cells, and gave the best setup
# slack of the three groups tried. limit = age + 1, in the polarity of the
# age nets:
#   limit0 = !age0
#   limit1 = age1 ^ age0
#   limit2 = age2 ^ (age1 & age0)
#   limit3 = age3 ^ (age2 & age1 & age0)
# The group has one XOR2, so the upper two bits are sums of products in an
# AO22 each. The group has no tie to logic one, so a NOR2 with both inputs on
# one net inverts. The top bit reaches its eight subtractors last, through
# their full adders' slow sum input, so the group's buffer drives its wire
# back.
set gates [string map [list @ spare_lanes0_] {
    @3   INVx2_ASAP7_75t_L    {A age0}                                        Y limit0
    @16  XOR2x1_ASAP7_75t_L   {A age1 B age0}                                 Y limit1
    @7   NAND2x1_ASAP7_75t_L  {A age1 B age0}                                 Y carry2_n
    @5   INVx2_ASAP7_75t_L    {A carry2_n}                                    Y carry2
    @4   INVx2_ASAP7_75t_L    {A age2}                                        Y age2_n
    @13  AO22x1_ASAP7_75t_L   {A1 age2 A2 carry2_n B1 age2_n B2 carry2}       Y limit2
    @8   NAND2x1_ASAP7_75t_L  {A age2 B carry2}                               Y carry3_n
    @10  NOR2x1_ASAP7_75t_L   {A age2_n B carry2_n}                           Y carry3
    @11  NOR2x1_ASAP7_75t_L   {A age3 B age3}                                 Y age3_n
    @14  AO22x1_ASAP7_75t_L   {A1 age3 A2 carry3_n B1 age3_n B2 carry3}       Y limit3_local
    @6   BUFx4_ASAP7_75t_L    {A limit3_local}                                Y limit3
}]

# The age subtractors' inputs, moved from each age bit to the limit bit. The
# next-block register keeps the age bits.
set subtractors {
    age0 limit0 A {_083537_ _083541_ _083545_ _083550_ _083554_ _083558_ _083563_ _083567_}
    age1 limit1 A {_083538_ _083542_ _083546_ _083551_ _083555_ _083559_ _083564_ _083568_}
    age2 limit2 A {_083539_ _083543_ _083547_ _083552_ _083556_ _083560_ _083565_ _083569_}
    age3 limit3 B {_083540_ _083544_ _083548_ _083553_ _083557_ _083561_ _083566_ _083570_}
}

set moves {}
foreach {tap signal pin names} $subtractors {
    foreach name $names {
        lappend moves $name $pin $tap $signal
    }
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
    set net [odb::dbNet_create $block eco_stall_$signal]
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
        foreach net [list $tie [dict get $tap_nets $source]] {
            if {$net ni $changed} {
                lappend changed $net
            }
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
puts $report "Write-engine and issue stall change of $::env(FLOW_TOP)"
puts $report ""
puts $report "Spare cells used"
foreach {name master inputs output signal} $gates {
    puts $report [format "  %-18s %-22s %s" $name $master eco_stall_$signal]
}
puts $report ""
puts $report "Nets rerouted"
foreach net $changed {
    puts $report "  [$net getName]"
}
close $report
puts "eco: [expr {[llength $gates] / 5}] spare cells used, [llength $changed] nets rerouted"

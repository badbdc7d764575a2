# ----------------------------------------------------------------------------
# floorplan.tcl : placed block against the floorplan and scan targets
# ----------------------------------------------------------------------------
# The placed DEF comes in CHECK_DEF. Run in OpenROAD from the project root.

set def_file $::env(CHECK_DEF)
source flow/views.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

# The outline was fixed at RTL freeze: die 193.752 x 129.870 um, core
# 191.592 x 127.71 um at a margin of 1.08 um, 54% used by the frozen netlist.
set frozen_die    {193.752 129.870}
set frozen_core   {1.08 1.08 192.672 128.79}
set frozen_used   0.54
set used_tolerance 0.01

# The compact derivative and the derivative with register-file banks have
# outlines of their own, which their slot checks hold with their utilization
# (CHECK_OUTLINE_BY_SLOT).
set by_slot [expr {[info exists ::env(CHECK_OUTLINE_BY_SLOT)] && $::env(CHECK_OUTLINE_BY_SLOT)}]
set die [$block getDieArea]
set die_size [list [um [$die dx]] [um [$die dy]]]
foreach value $die_size wanted $frozen_die {
    if {$by_slot} {
        break
    }
    if {abs($value - $wanted) > 0.001} {
        lappend faults [format "die %.3f x %.3f um, not the frozen %.3f x %.3f um" {*}$die_size {*}$frozen_die]
        break
    }
}
set rows_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $rows_box]} {
        set rows_box $edges
    } else {
        set rows_box [list [expr {min([lindex $rows_box 0], [lindex $edges 0])}] [expr {min([lindex $rows_box 1], [lindex $edges 1])}] \
                           [expr {max([lindex $rows_box 2], [lindex $edges 2])}] [expr {max([lindex $rows_box 3], [lindex $edges 3])}]]
    }
}
set core_box [lmap value $rows_box { um $value }]
foreach value $core_box wanted $frozen_core {
    if {$by_slot} {
        break
    }
    if {abs($value - $wanted) > 0.001} {
        lappend faults [format "rows span %.3f %.3f %.3f %.3f um, not the frozen core %.3f %.3f %.3f %.3f um" {*}$core_box {*}$frozen_core]
        break
    }
}
set core_width  [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The target is the starting utilization, so it is taken on the cells and
# macros that the floorplan's DEF (CHECK_START_DEF) holds, sized from their
# LEF; the buffers that placement adds or removes count in the placed figure
# alone.
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : ""}]
set start_used $utilization
if {$start_def ne ""} {
    set start_area 0.0
    set start_count 0
    set listing 0
    set handle [open $start_def]
    while {[gets $handle line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set listing 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set listing 0
        } elseif {$listing && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL" || $master eq ""} {
                lappend faults "master $master_name of the floorplan's DEF is in no LEF"
                continue
            }
            if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
                set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                incr start_count
            }
        }
    }
    close $handle
    if {$start_count == 0} {
        lappend faults "no component in the floorplan's DEF $start_def"
    }
    set start_used [expr {$start_area / ($core_width * $core_height)}]
}

# A speed grade takes the slot of the 1.06 GHz block (CHECK_SLOT_DEF): its
# utilization is only reported, and its pins and macros must be the slot's.
set slot_def [expr {[info exists ::env(CHECK_SLOT_DEF)] ? $::env(CHECK_SLOT_DEF) : ""}]
if {$slot_def eq "" && !$by_slot && abs($start_used - $frozen_used) > $used_tolerance} {
    lappend faults [format "starting utilization %.1f%%, more than one point from the frozen %.0f%%" [expr {100 * $start_used}] [expr {100 * $frozen_used}]]
}

# ============================================================================
# Macros: orientation and keep-out
# ============================================================================

# Banks face their pins east (mirrored), map copies face theirs west. The
# derivatives' orientations are held by their slot checks, and the register
# files of the banks stand in both orientations.
set orientation {fakeram7_64x256 MY fakeregfile_64x64 MY fakeregfile_128x64 R0}
set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 6}]
set halo [expr {round(2.0 * $dbu)}]
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![dict exists $orientation $master]} {
        lappend faults "unexpected macro $master"
        continue
    }
    if {!$by_slot && [$macro getOrient] ne [dict get $orientation $master]} {
        lappend faults "macro [$macro getName] oriented [$macro getOrient], not [dict get $orientation $master]"
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            lappend faults "cell [$cell getName] inside the keep-out of [$macro getName]"
        }
    }
}
if {[llength $macros] != $macro_count} {
    lappend faults "[llength $macros] macros, not $macro_count"
}

# ============================================================================
# Pin sides
# ============================================================================

proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set sides {in_ west out_ east fb_ north scan_ south clk south rst_n south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set wanted $side
            break
        }
    }
    set edge [pin_edge $bterm]
    if {$wanted eq "" || $edge ne $wanted} {
        lappend faults "pin $name on the $edge edge, not $wanted"
    }
}
set clock_box [[$block findBTerm clk] getBBox]
if {[um [expr {[$clock_box xMin] - [$die xMin]}]] > 5.0} {
    lappend faults "clk more than 5 um from the southwest corner"
}

# Supply pins on M9 only
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend faults "no supply pin $net"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                lappend faults "supply pin $net on [[$box getTechLayer] getName], not M9"
            }
        }
    }
}

# ============================================================================
# Pins and macros of the slot
# ============================================================================

if {$slot_def ne ""} {
    set input [open $slot_def]
    set text [read $input]
    close $input
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text match section]} {
        lappend faults "slot $slot_def has no PINS section"
        set section ""
    }
    set slot_pins {}
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) } $entry match name] || [string match {*+ SPECIAL*} $entry]} {
            continue
        }
        set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
        if {![regexp $pattern $entry match layer x0 y0 x1 y1 x y]} {
            lappend faults "slot pin $name is not one shape placed N"
            continue
        }
        dict set slot_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    set compared 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $slot_pins $name]} {
            lappend faults "pin $name is not in the slot"
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$shapes ne [list [dict get $slot_pins $name]]} {
            lappend faults "pin $name at {$shapes}, the slot's at {[dict get $slot_pins $name]}"
        }
        dict unset slot_pins $name
        incr compared
    }
    foreach name [dict keys $slot_pins] {
        lappend faults "slot pin $name is missing"
    }
    set slot_macros 0
    foreach {match name master x y orient} [regexp -all -inline {\n\s*- (\S+) (fakeram\S*|fakeregfile\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
        incr slot_macros
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "slot macro $name is missing"
            continue
        }
        # A DEF location is the lower left corner of the placed outline.
        set inst_x [[$inst getBBox] xMin]
        set inst_y [[$inst getBBox] yMin]
        set inst_orient [string map {MY FN MX FS R180 S R0 N} [$inst getOrient]]
        if {$inst_x != $x || $inst_y != $y || $inst_orient ne $orient} {
            lappend faults "macro $name at $inst_x $inst_y $inst_orient, the slot's at $x $y $orient"
        }
    }
    if {$slot_macros != 6} {
        lappend faults "slot has $slot_macros macros, not 6"
    }
    puts [format "floorplan: slot %s, %d pins and %d macros compared" [file tail $slot_def] $compared $slot_macros]
}

# ============================================================================
# Scan chains
# ============================================================================

# Follows each chain from scan_in through the scan inputs of the flip-flops,
# across buffers and inverters, to scan_out.
# A flip-flop's output feeds its function too, so a chain goes on at the one
# scan input among its loads, or else at its one buffer or inverter.
proc next_loads {net} {
    set scan_inputs {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $iterm
            }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend repeaters $iterm
        }
    }
    if {[llength $scan_inputs]} {
        return $scan_inputs
    }
    return $repeaters
}
proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set flops {}
# Spare flip-flops are in no chain.
foreach cell $cells {
    if {[[$cell getMaster] isSequential] && ![string match ICG* [[$cell getMaster] getName]]
        && ![string match spare_* [$cell getName]]} {
        lappend flops [$cell getName]
    }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        set loads [next_loads $net]
        if {[llength $loads] > 1} {
            # the chain's end leaves through the port's own buffer
            set port_loads {}
            foreach load $loads {
                set output [single_output [$load getInst]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"
                    && "scan_out\[$chain\]" in [lmap b [[$output getNet] getBTerms] {$b getName}]} {
                    lappend port_loads $load
                }
            }
            set loads $port_loads
        }
        if {[llength $loads] != 1} {
            lappend faults "chain $chain forks or stops at net [$net getName]"
            break
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] ne "SI"} {
                lappend faults "chain $chain enters [$inst getName] at [[$iterm getMTerm] getName]"
                break
            }
            incr length
            set last [$inst getName]
        }
        set output [single_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend faults "chain $chain stops at [$inst getName]"
            break
        }
        set net [$output getNet]
    }
    if {$ended && [string match *reset_sync*first* $last]} {
        lappend faults "chain $chain ends on the reset synchronizer's first stage"
    }
    lappend lengths $length
    incr stitched $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend faults "chains of $shortest to $longest flip-flops are not balanced"
}
if {$stitched != [llength $flops]} {
    lappend faults "$stitched of [llength $flops] flip-flops are in chains"
}

# ============================================================================
# Routing layers of the flow
# ============================================================================

# Signals end on M7, because M8 and M9 carry the supply mesh.
set layer_settings 0
foreach script [glob flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
            incr layer_settings
            if {$high ne "M7"} {
                lappend faults "$script routes signals up to $high, not M7"
            }
        }
    }
    close $file
}
if {!$layer_settings} {
    lappend faults "no set_routing_layers -signal in flow/"
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "floorplan: core %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%%, %d macros, chains of %d to %d flip-flops (%d in all)" \
    $core_width $core_height [expr {100 * $start_used}] [expr {100 * $utilization}] [llength $macros] $shortest $longest $stitched]
foreach fault [lrange $faults 0 29] {
    puts "floorplan: $fault"
}
if {[llength $faults]} {
    puts "floorplan: FAIL, [llength $faults] faults"
    exit 1
}
puts "floorplan: PASS"
exit 0

# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, rows, pins, grid and scan swap
# ----------------------------------------------------------------------------

set design_input $::env(FLOW_NETLIST)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Candidate banks and map copies, by master, in name order.
set banks {}
set maps {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256    { lappend banks [list [$inst getName] $inst] }
        fakeregfile_128x64 { lappend maps  [list [$inst getName] $inst] }
    }
}
set banks [lmap entry [lsort -index 0 $banks] { lindex $entry 1 }]
set maps  [lmap entry [lsort -index 0 $maps]  { lindex $entry 1 }]
if {[llength $banks] != 2 || [llength $maps] != 4} {
    error "floorplan: expected 2 candidate banks and 4 map copies, found [llength $banks] and [llength $maps]"
}

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set map_width   [expr {[[[lindex $maps 0] getMaster] getWidth] / double($dbu)}]
set map_height  [expr {[[[lindex $maps 0] getMaster] getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================

# The outline was fixed at RTL freeze: a 3:2 core at 54% utilization of the
# frozen netlist, once its flops are scan flops, with taps and macros. A
# netlist that no longer fits within one point of that stops the floorplan,
# so that a later change cannot move the die, the macros or the pins.
set core_width   191.592
set core_height  127.71
set core_margin  1.08
set utilization  0.54
set tolerance    0.01
set row_height   0.27
set site_width   0.054
set tap_area     [expr {0.108 * $row_height}]
set tap_distance 25

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set rows      [expr {round($core_height / $row_height)}]
set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set used      [expr {($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]

# A speed grade takes the slot of the 1.06 GHz block (FLOW_SLOT_DEF, its
# floorplan): the outline and the pins are kept, and the utilization that
# follows is only reported.
set slot_def [expr {[info exists ::env(FLOW_SLOT_DEF)] ? $::env(FLOW_SLOT_DEF) : ""}]
if {$slot_def eq "" && abs($used - $utilization) > $tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed %.2f x %.2f um core, outside %.0f%% +/- %.0f points; the outline was fixed at RTL freeze and is not grown" \
        [expr {100 * $used}] $core_width $core_height [expr {100 * $utilization}] [expr {100 * $tolerance}]]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set halo         2.0
set clock_strip  14.0

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set west  $core_margin
set south $core_margin
set east  [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, taps %.0f um2, macros %.0f um2, %.1f%% used" \
    $core_width $core_height $cell_area $tap_total $macro_area [expr {100 * $used}]]

# ============================================================================
# Macros
# ============================================================================

# Region edges scale with the outline from the plan's 184 um wide core.
set lanes_west [expr {$west + $core_width * 82.0 / 184}]
set lanes_east [expr {$west + $core_width * 162.0 / 184}]
set map_channel 9.0
set map_pitch [expr {max($map_channel + $map_width + $halo, ($lanes_east - $lanes_west) / 4)}]

# Macro pins are on M4, so a macro stands on the M4 track pitch. Those on
# the north edge are rounded down to it, to stay inside the core.
set pin_pitch 0.048
set bank_top [expr {floor(($north - $bank_height) / $pin_pitch) * $pin_pitch}]
set map_top  [expr {floor(($north - $map_height) / $pin_pitch) * $pin_pitch}]

# Both banks sit on the west edge, mirrored so that their pins face east.
# The first clears the clock strip and the second is flush with the north
# edge.
place_macro -macro_name [[lindex $banks 0] getName] -orientation MY \
    -location [list $west [expr {$south + $clock_strip}]]
place_macro -macro_name [[lindex $banks 1] getName] -orientation MY \
    -location [list $west $bank_top]

# The map copies stand in a row on the north edge, pins facing west into a
# channel, one column for each lane.
set column $lanes_west
foreach map $maps {
    place_macro -macro_name [$map getName] -orientation R0 \
        -location [list [expr {$column + $map_pitch - $halo - $map_width}] $map_top]
    set column [expr {$column + $map_pitch}]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pin channels of the macros take logic at half density in global placement.
set bank_channel 6.0
proc channel_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity 50
}
foreach macro [concat $banks $maps] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$macro in $banks} {
        channel_blockage $x1 $y0 [expr {$x1 + $bank_channel}] $y1
    } else {
        channel_blockage [expr {$x0 - $map_channel}] $y0 $x0 $y1
    }
}

# ============================================================================
# Pins
# ============================================================================

# Signal pins of a DEF, as {name layer x0 y0 x1 y1 status} in database
# units, for pins placed in orientation N.
proc def_pins {file} {
    set pins {}
    set input [open $file]
    set text [read $input]
    close $input
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text match section]} {
        error "floorplan: $file has no PINS section"
    }
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) } $entry match name] || [string match {*+ SPECIAL*} $entry]} {
            continue
        }
        set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
        if {![regexp $pattern $entry match layer x0 y0 x1 y1 status x y]} {
            error "floorplan: pin $name of $file is not one placed N shape"
        }
        lappend pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
    }
    return $pins
}

if {$slot_def ne ""} {
    set input [open $slot_def]
    regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} [read $input] match slot_width slot_height
    close $input
    set die [$block getDieArea]
    if {[$die xMax] != $slot_width || [$die yMax] != $slot_height} {
        error "floorplan: die [$die xMax] x [$die yMax] differs from the slot's $slot_width x $slot_height"
    }
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach pin [def_pins $slot_def] {
        lassign $pin name layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: the slot has pin $name, which the netlist lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        # DEF's FIXED is FIRM in the database.
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no pin in the slot"
        }
    }
    puts "floorplan: $copied pins taken from [file tail $slot_def]"
} else {

    # The clock enters on M7 at the southwest corner.
    place_pin -pin_name clk -layer M7 -location [list [expr {$west + 1.5}] 0] -force_to_die_boundary

    # One scan_in and scan_out pair for each of the 16 chain stripes, along the
    # south edge east of the lower bank.
    set scan_west [expr {$west + $bank_width + $halo + 2}]
    set stripe [expr {($east - $scan_west) / 16}]
    for {set chain 0} {$chain < 16} {incr chain} {
        set x [expr {$scan_west + ($chain + 0.5) * $stripe}]
        place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
    }

    set gap_south [expr {$south + $clock_strip + $bank_height}]
    set gap_north [expr {$north - $bank_height}]
    set_io_pin_constraint -pin_names [get_ports {in_valid in_ready in_data[*]}] \
        -region left:[format %.2f $gap_south]-[format %.2f $gap_north]
    set_io_pin_constraint -pin_names [get_ports {out_valid out_ready out_data[*]}] \
        -region right:[format %.2f [expr {$south + $core_height * 20 / 123}]]-[format %.2f [expr {$south + $core_height * 100 / 123}]]
    set_io_pin_constraint -pin_names [get_ports {fb_valid fb_data[*]}] \
        -region top:[format %.2f $lanes_west]-[format %.2f $lanes_east]
    set_io_pin_constraint -pin_names [get_ports {rst_n scan_en}] \
        -region bottom:[format %.2f $scan_west]-[format %.2f [expr {$scan_west + $stripe}]]
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
}

# ============================================================================
# Scan flops and power grid
# ============================================================================

swap_scan_flops
source [file join [file dirname [info script]] pdn.tcl]

# ============================================================================
# Results
# ============================================================================

file mkdir $::env(FLOW_RESULTS)/floorplan
write_db $::env(FLOW_RESULTS)/floorplan/$::env(FLOW_TOP).odb
write_def $::env(FLOW_RESULTS)/floorplan/$::env(FLOW_TOP).def

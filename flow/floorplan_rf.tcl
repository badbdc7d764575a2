# ----------------------------------------------------------------------------
# floorplan_rf.tcl : outline, macros, rows, pins, grid and scan swap of the
# derivative with register-file banks
# ----------------------------------------------------------------------------
# The derivative builds each candidate bank from four 64 x 64 register files
# (specification, section 13). Its outline is set anew from its own netlist:
# a 3:2 core at 54% starting utilization. Its pins stand on the edges of the
# release 1.0 floorplan, in the same order along each edge, which
# FLOW_ORDER_DEF (the 1.06 GHz block's floorplan) gives.

set design_input $::env(FLOW_NETLIST)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank slices by bank and slice, and map copies, by master in name order.
set slices {}
set maps {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64  { lappend slices [list [$inst getName] $inst] }
        fakeregfile_128x64 { lappend maps   [list [$inst getName] $inst] }
    }
}
set slices [lmap entry [lsort -index 0 $slices] { lindex $entry 1 }]
set maps   [lmap entry [lsort -index 0 $maps]   { lindex $entry 1 }]
if {[llength $slices] != 8 || [llength $maps] != 4} {
    error "floorplan: expected 8 bank slices and 4 map copies, found [llength $slices] and [llength $maps]"
}
foreach slice $slices {
    if {![regexp {u_bank([01])/u_slice([0-3])$} [string map {. /} [$slice getName]] match bank index]} {
        error "floorplan: slice [$slice getName] names no bank and slice"
    }
    dict set column $bank $index $slice
}

set slice_width  [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]
set map_width    [expr {[[[lindex $maps 0] getMaster] getWidth] / double($dbu)}]
set map_height   [expr {[[[lindex $maps 0] getMaster] getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================

# Standard cells once their flops are scan flops, taps and macros, over the
# core.
set row_height   0.27
set site_width   0.054
set core_margin  1.08
set utilization  0.54
set tolerance    0.01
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
proc core_used {rows sites} {
    global row_height site_width tap_distance tap_area cell_area macro_area
    set width  [expr {$sites * $site_width}]
    set height [expr {$rows * $row_height}]
    set taps   [expr {$rows * (ceil($width / $tap_distance) + 2) * $tap_area}]
    return [list [expr {($cell_area + $taps + $macro_area) / ($width * $height)}] $taps]
}

# A 3:2 core in whole rows and sites needs an even row count, with 7.5 sites
# a row. The outline was set from the synthesis of the repaired RTL: the core
# of 452 rows fills 54.6%, and the 454 rows nearer 54% (54.1%) would give a
# 23,206 um2 die, over the slot's 23,200. A netlist that no longer fits
# within one point of 54% stops the floorplan, so that a later change cannot
# move the die, the macros or the pins.
set core_rows  [expr {[info exists ::env(FLOW_RF_ROWS)] ? $::env(FLOW_RF_ROWS) : 452}]
set core_sites [expr {$core_rows * 15 / 2}]
lassign [core_used $core_rows $core_sites] used tap_total
set nearest_rows 2
for {set rows 2} {$rows <= 1000} {incr rows 2} {
    set fill [lindex [core_used $rows [expr {$rows * 15 / 2}]] 0]
    if {abs($fill - $utilization) < abs([lindex [core_used $nearest_rows [expr {$nearest_rows * 15 / 2}]] 0] - $utilization)} {
        set nearest_rows $rows
    }
}
puts [format "floorplan: the netlist fills %.2f%% of the 3:2 core of %d rows, the nearest to %.0f%%" \
    [expr {100 * [lindex [core_used $nearest_rows [expr {$nearest_rows * 15 / 2}]] 0]}] $nearest_rows [expr {100 * $utilization}]]
if {abs($used - $utilization) > $tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the %d-row core, outside %.0f%% +/- %.0f points; the outline was set at the first synthesis and is not moved" \
        [expr {100 * $used}] $core_rows [expr {100 * $utilization}] [expr {100 * $tolerance}]]
}

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set halo        2.0

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set west  $core_margin
set south $core_margin
set east  [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um = %.0f um2" \
    $core_width $core_height $core_rows $core_sites $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "floorplan: cells %.0f um2, taps %.0f um2, macros %.0f um2, %.2f%% used" \
    $cell_area $tap_total $macro_area [expr {100 * $used}]]

# ============================================================================
# Macros
# ============================================================================

# The eight slices stand in two columns of four along the west edge, each
# column stacked at 28.080 um, 585 M4 pitches, so that every slice's pins lie
# on the M4 tracks (design review DR-57). At 584 pitches the 32 nm between the
# slices' M4 obstructions broke the M4 spacing rule at detailed route. Bank 0's column is at the edge with
# its pins facing east (MY), bank 1's faces it with its pins facing west
# (R0), and the strip between them holds the ingress and skid registers, the
# write data fanout and the bank read register. Both columns stand flush
# with the north edge, so that the clock enters at the southwest corner in
# the strip under them. A slice's pins are on M4 at multiples of 0.096 um
# above its lower edge, on the tracks when that edge is on the 0.048 um
# pitch.
set pin_pitch    0.048
set slice_pitch  [expr {585 * $pin_pitch}]
set strip_width  [expr {[info exists ::env(FLOW_RF_STRIP)] ? $::env(FLOW_RF_STRIP) : 22.0}]
set column_top   [expr {floor(($north - $slice_height) / $pin_pitch) * $pin_pitch}]
set column_south [expr {$column_top - 3 * $slice_pitch}]
set bank1_west   [expr {round(($west + $slice_width + $strip_width) / $site_width) * $site_width}]
foreach bank {0 1} orientation {MY R0} x [list $west $bank1_west] {
    for {set index 0} {$index < 4} {incr index} {
        set slice [dict get $column $bank $index]
        place_macro -macro_name [$slice getName] -orientation $orientation \
            -location [list $x [expr {$column_south + $index * $slice_pitch}]]
    }
}
set banks_east [expr {$bank1_west + $slice_width + $halo}]
puts [format "floorplan: bank columns %.3f to %.3f um high, strip %.2f um (%.2f to %.2f), banks' region to %.2f um" \
    $column_south [expr {$column_top + $slice_height}] [expr {$bank1_west - $west - $slice_width}] \
    [expr {$west + $slice_width}] $bank1_west $banks_east]

# The lane region keeps 77.4 um: four columns of a 9 um pin channel, a map
# copy and its 2 um keep-out. The front end and the ranker share the rest of
# the narrower core in the shares of the plan (40.6 and 21.8 um).
set map_channel 9.0
set map_pitch   [expr {$map_channel + $map_width + $halo}]
set lane_width  [expr {4 * $map_pitch}]
set free_width  [expr {$east - $banks_east - $lane_width}]
set lanes_west  [expr {$banks_east + $free_width * 40.6 / (40.6 + 21.8)}]
set lanes_east  [expr {$lanes_west + $lane_width}]
set map_top     [expr {floor(($north - $map_height) / $pin_pitch) * $pin_pitch}]
puts [format "floorplan: front end %.2f um, lane region %.2f um (%.2f to %.2f), ranker and egress %.2f um" \
    [expr {$lanes_west - $banks_east}] $lane_width $lanes_west $lanes_east [expr {$east - $lanes_east}]]

# The map copies stand in a row on the north edge, pins facing west into a
# channel, one column for each lane.
set column_x $lanes_west
foreach map $maps {
    place_macro -macro_name [$map getName] -orientation R0 \
        -location [list [expr {$column_x + $map_pitch - $halo - $map_width}] $map_top]
    set column_x [expr {$column_x + $map_pitch}]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pin channels of the macros take logic at half density in global placement:
# 3 um along each slice column's pin face in the strip, and the map copies'
# channels.
set slice_channel 3.0
proc channel_blockage {x0 y0 x1 y1 density} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $density
}
set strip_west [expr {$west + $slice_width}]
channel_blockage [expr {$strip_west + $halo}] $column_south [expr {$strip_west + $halo + $slice_channel}] \
    [expr {$column_top + $slice_height}] 50
channel_blockage [expr {$bank1_west - $halo - $slice_channel}] $column_south [expr {$bank1_west - $halo}] \
    [expr {$column_top + $slice_height}] 50
foreach map $maps {
    set box [$map getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    channel_blockage [expr {$x0 - $map_channel}] $y0 $x0 $y1 50
}

# ============================================================================
# Pins
# ============================================================================

# Each pin of the release 1.0 floorplan keeps its edge, layer, shape and
# distance from the edge. Along the edge, its place is carried over by a
# piecewise linear map between the regions that the two floorplans give each
# edge, rounded to the layer's track, and pushed on where a pin of the same
# layer would stand less than a track from the one before it, so that the
# order along every edge stays that of release 1.0.
set order_def $::env(FLOW_ORDER_DEF)
set input [open $order_def]
set text [read $input]
close $input
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text match old_width old_height]} {
    error "floorplan: $order_def has no DIEAREA"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text match section]} {
    error "floorplan: $order_def has no PINS section"
}

# Regions of the release 1.0 floorplan, from its script's geometry: the
# 191.592 x 127.71 um core, 33.25 x 46.8 um banks at 15.12 and 81.984 um,
# lanes from 82/184 to 162/184 of the core width, scan pins east of the lower
# bank. In the derivative the ingress pins spread along bank 0's column,
# 2 um inside its ends, and the scan pins start east of the banks' region.
set old_bank_width  33.25
set old_bank_height 46.8
set old_core_width  191.592
set old_core_height 127.71
set old_gap_south   [expr {15.12 + $old_bank_height}]
set old_gap_north   81.984
set old_lanes_west  [expr {$west + $old_core_width * 82.0 / 184}]
set old_lanes_east  [expr {$west + $old_core_width * 162.0 / 184}]
set old_scan_west   [expr {$west + $old_bank_width + $halo + 2}]
set scan_west       [expr {$banks_east + 2}]
set old_east        [expr {$west + $old_core_width}]
set old_north       [expr {$south + $old_core_height}]
set gap_south       [expr {$column_south + 2}]
set gap_north       [expr {$column_top + $slice_height - 2}]

# Anchor pairs {old new} in um along each edge: x on the south and north
# edges, y on the west and east edges.
set old_w [expr {$old_width / double($dbu)}]
set old_h [expr {$old_height / double($dbu)}]
set anchors [dict create \
    south [list 0 0 $old_scan_west $scan_west $old_east $east $old_w $die_width] \
    north [list 0 0 $old_lanes_west $lanes_west $old_lanes_east $lanes_east $old_w $die_width] \
    west  [list 0 0 $old_gap_south $gap_south $old_gap_north $gap_north $old_h $die_height] \
    east  [list 0 0 $south $south $old_north $north $old_h $die_height]]

proc map_along {pairs value} {
    foreach {old0 new0} [lrange $pairs 0 end-2] {old1 new1} [lrange $pairs 2 end] {
        if {$old1 eq ""} {
            break
        }
        if {$value <= $old1} {
            return [expr {$new0 + ($value - $old0) * ($new1 - $new0) / ($old1 - $old0)}]
        }
    }
    error "floorplan: $value lies beyond the last anchor"
}

# Track offset and pitch in database units, across the edge's direction.
set tracks {M4 {12 48} M5 {12 48} M6 {16 64} M7 {16 64}}

set pins {}
foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) } $entry match name] || [string match {*+ SPECIAL*} $entry]} {
        continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
    if {![regexp $pattern $entry match layer x0 y0 x1 y1 status x y]} {
        error "floorplan: pin $name of $order_def is not one placed N shape"
    }
    if {$x + $x0 <= 0} {
        set edge west
        set along $y
    } elseif {$x + $x1 >= $old_width} {
        set edge east
        set along $y
    } elseif {$y + $y0 <= 0} {
        set edge south
        set along $x
    } elseif {$y + $y1 >= $old_height} {
        set edge north
        set along $x
    } else {
        error "floorplan: pin $name of $order_def is on no edge"
    }
    lappend pins [list $edge $along $name $layer $x0 $y0 $x1 $y1 $status $x $y]
    if {$edge eq "west" && $layer eq "M6"} {
        set west_m6 [list $x0 $y0 $x1 $y1 $x]
    }
}

# The west edge lies over bank 0's column, whose slices block M1 to M4, so
# every west pin is an M6 pin of release 1.0's M6 shape and depth, and its
# wire crosses the column on M6 (design review DR-58).
if {![info exists west_m6]} {
    error "floorplan: $order_def has no M6 pin on the west edge to take the shape of"
}
set pins [lmap pin $pins {
    lassign $pin edge along name layer
    if {$edge eq "west" && $layer ne "M6"} {
        lassign $west_m6 x0 y0 x1 y1 x
        set pin [list $edge $along $name M6 $x0 $y0 $x1 $y1 [lindex $pin 8] $x [lindex $pin 10]]
    }
    set pin
}]

set tech [[ord::get_db] getTech]
set new_width  [[$block getDieArea] xMax]
set new_height [[$block getDieArea] yMax]
set placed 0
set pushed 0
foreach edge {south north west east} {
    set last_any -1
    set last_layer {}
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer x0 y0 x1 y1 status x y
        lassign [dict get $tracks $layer] offset pitch
        set target [expr {round([map_along [dict get $anchors $edge] [expr {$along / double($dbu)}]] * $dbu)}]
        set track [expr {$offset + round(($target - $offset) / double($pitch)) * $pitch}]
        set least [expr {max($last_any + 1, [dict exists $last_layer $layer] ? [dict get $last_layer $layer] + $pitch : 0)}]
        if {$track < $least} {
            set track [expr {$offset + int(ceil(($least - $offset) / double($pitch))) * $pitch}]
            incr pushed
        }
        switch $edge {
            south { set new_x $track; set new_y $y }
            north { set new_x $track; set new_y [expr {$new_height - ($old_height - $y)}] }
            west  { set new_x $x; set new_y $track }
            east  { set new_x [expr {$new_width - ($old_width - $x)}]; set new_y $track }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: release 1.0 has pin $name, which the netlist lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {$new_x + $x0}] [expr {$new_y + $y0}] [expr {$new_x + $x1}] [expr {$new_y + $y1}]
        # DEF's FIXED is FIRM in the database.
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        set last_any $track
        dict set last_layer $layer $track
        incr placed
    }
    puts [format "floorplan: %s edge up to %.3f um" $edge [expr {$last_any / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin in release 1.0"
    }
}
puts "floorplan: $placed pins carried over from [file tail $order_def], $pushed pushed on to keep a track apart"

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

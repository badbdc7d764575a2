# ----------------------------------------------------------------------------
# floorplan_compact.tcl : outline, macros, rows, pins, grid and scan swap of
# the compact derivative
# ----------------------------------------------------------------------------
# The derivative takes the smaller 3:2 slot of the cost-down part
# (specification, section 11). Its pins stand on the edges of the release 1.0
# floorplan, in the order of the 1.06 GHz block's floorplan of the same
# release (FLOW_ORDER_DEF) along each edge.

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

# A 3:2 core in whole rows and sites, 430 rows of 3,225 sites, with the
# 1.08 um margin of the delivered block: die 176.31 x 118.26 um (20,850 um2).
# The utilization that follows is reported, not held to a figure here; the
# slot check holds it at its first measured value.
set row_height   0.27
set site_width   0.054
set core_rows    430
set core_sites   3225
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set core_margin  1.08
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
set tap_total [expr {$core_rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set used      [expr {($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set halo       2.0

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
puts [format "floorplan: cells %.0f um2, taps %.0f um2, macros %.0f um2, %.1f%% used" \
    $cell_area $tap_total $macro_area [expr {100 * $used}]]

# ============================================================================
# Macros
# ============================================================================

# The lane region keeps 77.4 um: four columns of a 9 um pin channel, a map
# copy and its 2 um keep-out. The front end and the ranker give up the rest
# of the narrower core in the shares they had in the delivered block
# (52.1 and 22.9 um beside the banks and the 83.3 um lane region).
set map_channel 9.0
set map_pitch   [expr {$map_channel + $map_width + $halo}]
set lane_width  [expr {4 * $map_pitch}]
set free_width  [expr {$core_width - $bank_width - $lane_width}]
set lanes_west  [expr {$west + $bank_width + $free_width * 52.1 / (52.1 + 22.9)}]
set lanes_east  [expr {$lanes_west + $lane_width}]

# Macro pins are on M4, so a macro stands on the M4 track pitch: rounded up
# at the south edge and down at the north edge, to stay inside the core.
# A bank's pin centres stand 1.25 pitches above its lower edge in its view
# and 975 pitches make its height, so turned R180 its pins are on the M4
# tracks when its lower edge stands half a pitch off the pitch's multiples;
# the placer would otherwise round it up, over the core's edge.
set pin_pitch 0.048
set bank_bottom [expr {ceil($south / $pin_pitch) * $pin_pitch}]
set bank_top    [expr {floor(($north - $bank_height - $pin_pitch / 2) / $pin_pitch) * $pin_pitch + $pin_pitch / 2}]
set map_top     [expr {floor(($north - $map_height) / $pin_pitch) * $pin_pitch}]

# Both banks sit on the west edge with their pins facing east: bank 0 flush
# with the south edge and bank 1 flush with the north edge. The clock runs
# over bank 0, which blocks only M1 to M4. A bank's view has its 256 read
# outputs in its lowest 12 um, its 256 write inputs above them and its
# address and controls at the top. Mirrored alone, bank 1 put its read
# outputs at the gap's north end, where the ingress bus leaves the gap and
# the write inputs that both banks share run north along the pin face, and
# the first global route overflowed at that corner. Bank 1 is therefore
# also turned upside down (R180), so that both banks face the gap with their
# address and control pins alone, and bank 1's read outputs leave at the
# north edge.
place_macro -macro_name [[lindex $banks 0] getName] -orientation MY \
    -location [list $west $bank_bottom]
place_macro -macro_name [[lindex $banks 1] getName] -orientation R180 \
    -location [list $west $bank_top]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box yMin] < round($south * $dbu) || [$box yMax] > round($north * $dbu)} {
        error "floorplan: [$bank getName] placed at [$box yMin] to [$box yMax], outside the core"
    }
}
set gap_south [expr {[[[lindex $banks 0] getBBox] yMax] / double($dbu)}]
set gap_north [expr {[[[lindex $banks 1] getBBox] yMin] / double($dbu)}]
puts [format "floorplan: ingress gap %.2f um (%.2f to %.2f), lane region %.2f um (%.2f to %.2f)" \
    [expr {$gap_north - $gap_south}] $gap_south $gap_north $lane_width $lanes_west $lanes_east]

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
proc channel_blockage {x0 y0 x1 y1 density} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $density
}
foreach macro [concat $banks $maps] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$macro in $banks} {
        channel_blockage $x1 $y0 [expr {$x1 + $bank_channel}] $y1 50
    } else {
        channel_blockage [expr {$x0 - $map_channel}] $y0 $x0 $y1 50
    }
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
# 191.592 x 127.71 um core, banks at 15.12 and 81.984 um, lanes from 82/184
# to 162/184 of the core width, scan pins east of the lower bank.
set old_core_width  191.592
set old_core_height 127.71
set old_gap_south   [expr {15.12 + $bank_height}]
set old_gap_north   81.984
set old_lanes_west  [expr {$west + $old_core_width * 82.0 / 184}]
set old_lanes_east  [expr {$west + $old_core_width * 162.0 / 184}]
set scan_west       [expr {$west + $bank_width + $halo + 2}]
set old_east        [expr {$west + $old_core_width}]
set old_north       [expr {$south + $old_core_height}]

# Anchor pairs {old new} in um along each edge: x on the south and north
# edges, y on the west and east edges.
set old_w [expr {$old_width / double($dbu)}]
set old_h [expr {$old_height / double($dbu)}]
set anchors [dict create \
    south [list 0 0 $scan_west $scan_west $old_east $east $old_w $die_width] \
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
}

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

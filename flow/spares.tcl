# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Groups
# ============================================================================

# Group centres in the plan's 184 x 123 um coordinates, scaled to the core:
# three in the front end, four in the lanes below the maps, two in the
# ranker and egress.
set spare_groups {
    front0   50  15
    front1   55  55
    front2   50 100
    lanes0   95  20
    lanes1  140  20
    lanes2  100  60
    lanes3  145  60
    rank0   172  40
    rank1   172  90
}

# Each group holds a small mix for logic and a register. Inputs are tied
# low, outputs stay open.
set spare_mix {
    INVx2_ASAP7_75t_L    3
    BUFx4_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  3
    NOR2x1_ASAP7_75t_L   3
    AO22x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L   2
}
set tie_master       TIELOx1_ASAP7_75t_L
set loads_per_tie    13
set group_span       12.0
set macro_keepout    2.0

# ============================================================================
# Free sites
# ============================================================================

# Rows by their lower edge, and the spans already taken in each: taps and
# the macros with their keep-out.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $row $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[[$inst getMaster] isBlock]} {
        incr x0 -$keepout
        incr x1 $keepout
        incr y0 -$keepout
        incr y1 $keepout
    }
    foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} {
            take $y $x0 $x1
        }
    }
}

proc is_free {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# Row index nearest to a height, in database units.
proc nearest_row {y} {
    global row_ys
    set best 0
    for {set index 0} {$index < [llength $row_ys]} {incr index} {
        if {abs([lindex $row_ys $index] - $y) < abs([lindex $row_ys $best] - $y)} {
            set best $index
        }
    }
    return $best
}

# ============================================================================
# Placement and ties
# ============================================================================

# Cells are packed east from the group centre along its row, and continue
# on the next row up once the group spans group_span um. They are FIRM, so
# the placers and the legalizer work around them.
set spare_count 0
foreach {group plan_x plan_y} $spare_groups {
    set masters {}
    dict for {name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $name
        }
    }
    set instances {}

    set start_x [expr {$core_x0 + round($plan_x / 184.0 * $core_width * $dbu)}]
    set start_x [expr {$core_x0 + ($start_x - $core_x0) / $site_width * $site_width}]
    set row_index [nearest_row [expr {$core_y0 + round($plan_y / 123.0 * $core_height * $dbu)}]]
    set limit_x [expr {$start_x + round($group_span * $dbu)}]
    set x $start_x

    set inputs 0
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set tie_count [expr {($inputs + $loads_per_tie - 1) / $loads_per_tie}]
    set masters [concat [lrepeat $tie_count $tie_master] $masters]

    set index 0
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        set width [$master getWidth]
        while {1} {
            set y [lindex $row_ys $row_index]
            lassign [dict get $rows $y] row row_x0 row_x1
            if {$x + $width > $limit_x || $x + $width > $row_x1} {
                incr row_index
                set x $start_x
                continue
            }
            if {[is_free $y $x [expr {$x + $width}]]} {
                break
            }
            incr x $site_width
        }
        set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $y $x [expr {$x + $width}]
        lappend instances $inst
        set x [expr {$x + $width}]
        incr index
    }

    set tie_nets {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set net [odb::dbNet_create $block "spare_${group}_tie$tie"]
        [[lindex $instances $tie] findITerm L] connect $net
        lappend tie_nets $net
    }
    set load 0
    foreach inst [lrange $instances $tie_count end] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                $iterm connect [lindex $tie_nets [expr {$load / $loads_per_tie}]]
                incr load
            }
        }
    }

    # Repair would give every tied pin a tie cell of its own and drop the
    # clock pins of the flops, so the tie nets and the gates are held. The
    # flops stay free, since the tree builder stops on a held flop.
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    foreach inst $instances {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_count [llength $instances]
}
puts "spares: $spare_count cells in [expr {[llength $spare_groups] / 3}] groups"

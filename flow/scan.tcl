# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

# The scan twin of a plain flop master, or nothing. SDFH holds QN only, like
# DFFHQN, so chains invert at every stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> size flavor]} {
        return SDFHx${size}_ASAP7_75t_$flavor
    }
    return ""
}

# ============================================================================
# Swap
# ============================================================================

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# ============================================================================
# Stitch
# ============================================================================

# The flops whose D comes from rst_n through buffers and inverters alone.
proc reset_first_stages {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm rst_n] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The net on a flop's QN, made if the flop had no reader.
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$flop getName]"]
        $iterm connect $net
    }
    return $net
}

# Ports of one kind, west to east.
proc ports_by_x {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] placed x y
            lappend ports [list $x $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}

# Balanced chains in vertical stripes, west to east. Each chain runs north
# through the west half of its stripe and back south through the east half,
# so both ends lie near the scan pins on the south edge.
proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set first_stages [reset_first_stages]
    set inputs [ports_by_x scan_in*]
    set outputs [ports_by_x scan_out*]
    if {[llength $inputs] != $chain_count || [llength $outputs] != $chain_count} {
        error "scan: $chain_count chains need as many scan_in and scan_out ports"
    }

    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
        set order [lmap entry $order { lindex $entry 2 }]

        # A chain that ended on the synchronizer's first stage would carry an
        # asynchronous input straight to scan_out.
        if {[lindex $order end] in $first_stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        [[lindex $order 0] findITerm SI] connect [[lindex $inputs $chain] getNet]
        for {set index 1} {$index < [llength $order]} {incr index} {
            [[lindex $order $index] findITerm SI] connect [output_net [lindex $order [expr {$index - 1}]]]
        }
        connect_scan_output [lindex $outputs $chain] [output_net [lindex $order end]]
        lappend lengths [llength $order]
    }
    puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Moves an output port from its tied net to the chain's last net, and removes
# the tie cells that are left without a reader.
proc connect_scan_output {bterm net} {
    set tied [$bterm getNet]
    $bterm connect $net
    if {$tied eq "NULL" || [llength [$tied getBTerms]]} {
        return
    }
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
}

# ============================================================================
# Reorder by clock leaf
# ============================================================================

# Cells that pass a chain's data unchanged or inverted.
proc scan_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The next scan flop of a chain and the input pin that leads to it, or the
# scan output port and the pin or port that leads to it, from a net through
# repeaters.
proc scan_successor {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst $iterm]
        }
        if {[scan_repeater $inst]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {[llength $found]} {
                return [lreplace $found 2 2 $iterm]
            }
        }
    }
    return {}
}

# Relinks each chain so that the flops of one clock leaf follow one another.
# A shift path between leaves meets hold only with buffers, because the
# derates apply to the clock branches that the two flops do not share.
# Every chain keeps its flops, its ports and its length.
proc reorder_scan_chains {} {
    set block [ord::get_db_block]
    set first_stages [reset_first_stages]
    set hops 0
    foreach input [ports_by_x scan_in*] {
        lassign [scan_successor [$input getNet]] kind flop
        set start [[$flop findITerm SI] getNet]
        set flops {}
        while {$kind eq "flop"} {
            lappend flops $flop
            lassign [scan_successor [output_net $flop]] kind next exit_pin
            set flop $next
        }

        # Leaves in a loop north through the west half of the chain and back
        # south through the east half, flops of a leaf from south to north.
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set places {}
        dict for {leaf members} $leaves {
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                lassign [$flop getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend places [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
        }
        set places [lsort -integer -index 0 $places]
        set half [expr {[llength $places] / 2}]
        set places [concat \
            [lsort -integer -index 1 [lrange $places 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $places $half end]]]
        set order {}
        foreach place $places {
            set members {}
            foreach flop [dict get $leaves [lindex $place 2]] {
                lassign [$flop getLocation] x y
                lappend members [list $y $flop]
            }
            foreach member [lsort -integer -index 0 $members] {
                lappend order [lindex $member 1]
            }
        }
        if {[lindex $order end] in $first_stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # Relink, and move the path to scan_out onto the new last flop.
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        [[lindex $order 0] findITerm SI] connect $start
        for {set index 1} {$index < [llength $order]} {incr index} {
            [[lindex $order $index] findITerm SI] connect [output_net [lindex $order [expr {$index - 1}]]]
        }
        $exit_pin disconnect
        $exit_pin connect [output_net [lindex $order end]]
        incr hops [expr {[dict size $leaves] - 1}]
    }
    remove_idle_repeaters
    puts "scan: chains relinked by clock leaf, $hops hops between leaves"
}

# Removes repeaters that drive nothing, as relinking leaves them. Held
# cells, such as the spare inverters and buffers, stay.
proc remove_idle_repeaters {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![scan_repeater $inst] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            foreach wire [list $net $input] {
                if {$wire ne "NULL" && ![llength [$wire getITerms]] && ![llength [$wire getBTerms]]} {
                    odb::dbNet_destroy $wire
                }
            }
            incr removed
        }
    }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Buffers the loads of a net by square tiles of the given size; returns the
# new buffers. Each buffer stands at the centre of its loads.
proc buffer_by_tiles {net tile master prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {int($tile * $dbu)}]
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {$x / $step}]_[expr {$y / $step}]" [list $x $y $iterm]
    }
    set buffers {}
    dict for {key loads} $groups {
        set buffer [odb::dbInst_create $block $master "${prefix}_$key"]
        set branch [odb::dbNet_create $block "${prefix}_${key}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

# scan_en reaches every scan flop and clock gate. Leaves serve tiles of
# leaf_tile um, branches serve four by four leaves, and one root buffer
# stands at the port, which buffer_ports leaves alone under case analysis.
proc buffer_scan_enable {leaf_tile} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_en] getNet]
    set leaf [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set branch [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set leaves [buffer_by_tiles $net $leaf_tile $leaf scan_enable_leaf]
    set branches [buffer_by_tiles $net [expr {4 * $leaf_tile}] $branch scan_enable_branch]
    lassign [[$block findBTerm scan_en] getFirstPinLocation] placed x y
    set root [buffer_by_tiles $net 1e6 $branch scan_enable_root]
    [lindex $root 0] setLocation $x $y
    puts "scan: scan_en tree of [llength $leaves] leaves and [llength $branches] branches"
}

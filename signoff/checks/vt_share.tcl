# ----------------------------------------------------------------------------
# vt_share.tcl : threshold flavor shares of the placed cells
# ----------------------------------------------------------------------------

set slvt_most $::env(SLVT_MOST_PCT)
set rvt_least $::env(RVT_LEAST_PCT)

read_db $::env(FLOW_DATABASE)

# ============================================================================
# Count
# ============================================================================

# Macros, taps, fill and decap are left out. The flavor is the suffix of
# the master's name.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend unknown "[$inst getName] is not placed"
        continue
    }
    switch -regexp $name {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        default          { lappend unknown "$name has no flavor" }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# ============================================================================
# Verdict
# ============================================================================

set shares {}
foreach flavor {SLVT LVT RVT} {
    dict set shares $flavor [expr {$total ? 100.0 * [dict get $counts $flavor] / $total : 0.0}]
    puts [format "vt_share: %-4s %6d cells %6.2f %%" $flavor [dict get $counts $flavor] [dict get $shares $flavor]]
}
puts "vt_share: $total cells, limits SLVT at most $slvt_most %, RVT at least $rvt_least %"

set faults $unknown
if {!$total} {
    lappend faults "no placed standard cell"
}
if {[dict get $shares SLVT] > $slvt_most} {
    lappend faults [format "SLVT share %.2f %% over %s %%" [dict get $shares SLVT] $slvt_most]
}
if {[dict get $shares RVT] < $rvt_least} {
    lappend faults [format "RVT share %.2f %% under %s %%" [dict get $shares RVT] $rvt_least]
}
foreach fault [lrange $faults 0 19] {
    puts "vt_share: $fault"
}
if {[llength $faults]} {
    error "vt_share: FAIL"
}
puts "vt_share: PASS"

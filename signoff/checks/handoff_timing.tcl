# ----------------------------------------------------------------------------
# handoff_timing.tcl : delivered views timed against sign-off slack
# ----------------------------------------------------------------------------

set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set views     $::env(HANDOFF_DIR)
set sdc       $::env(HANDOFF_SDC)
set top       $::env(FLOW_TOP)
set tolerance $::env(TOLERANCE_PS)

source flow/views.tcl
set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Stand-alone form of the constraints
# ============================================================================

# An integrator reads the file alone, so it may neither source another file
# nor rely on variables or procedures.
set input [open $sdc]
set text [read $input]
close $input
set faults {}
set number 0
foreach line [split $text \n] {
    incr number
    set code [string trim [lindex [split $line #] 0]]
    if {$code eq ""} {
        continue
    }
    if {[regexp {(?:^|[;\[])\s*(source|set|proc|package|namespace|eval|uplevel|upvar|global|info)\M} $code -> word]} {
        lappend faults "line $number uses '$word'"
    }
    # Braced words are literal, as in the names of registers ($_DFF_P_).
    regsub -all {\{[^\{\}]*\}} $code {} bare
    if {[string first "\$" $bare] >= 0} {
        lappend faults "line $number reads a variable"
    }
}
foreach fault $faults {
    puts "handoff_timing: $mode $corner: [file tail $sdc] $fault"
}

# ============================================================================
# Delivered netlist, constraints and parasitics at one corner
# ============================================================================

foreach file [liberty_files $corner] {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_verilog $views/$top.v
link_design $top

# The constraints set the port loads, which the timer takes into account only
# when the parasitics are read after them.
read_sdc $sdc
read_spef $views/$top.spef

# ============================================================================
# Slack against the reference
# ============================================================================

set reference {}
foreach {reference_mode reference_corner setup hold} $::env(REFERENCE_SLACK) {
    if {$reference_mode eq $mode && $reference_corner eq $corner} {
        set reference [list $setup $hold]
    }
}
if {![llength $reference]} {
    puts "handoff_timing: $mode $corner: no reference slack given"
    error "handoff_timing: $mode $corner FAIL"
}

report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

foreach side {setup hold} delay {max min} expected $reference {
    set slack [worst_slack -$delay]
    set apart [expr {abs($slack - $expected)}]
    set verdict [expr {$apart <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        lappend faults "$side differs"
    }
    puts [format "handoff_timing: %-5s %-2s %-5s %8.1f ps, sign-off %8.1f ps, apart %5.1f ps  %s" \
        $mode $corner $side $slack $expected $apart $verdict]
}

if {[llength $faults]} {
    error "handoff_timing: $mode $corner FAIL"
}
puts "handoff_timing: $mode $corner PASS"

# ----------------------------------------------------------------------------
# timing_model.tcl : port slack through the Liberty model and flat
# ----------------------------------------------------------------------------

set view      $::env(MODEL_VIEW)
set corner    $::env(HANDOFF_CORNER)
set views     $::env(HANDOFF_DIR)
set model     $::env(MODEL_LIBERTY)
set results   $::env(CHECK_DIR)
set top       $::env(FLOW_TOP)
set tolerance $::env(TOLERANCE_PS)

source flow/views.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $results

# ============================================================================
# Context
# ============================================================================

# The delivered functional constraints, with two changes that both views
# share. The budgets count from the clock edge at the clk port, because the
# model has no register to refer to, and clk has no driver, so that the
# clock reaches the model ideally at time 0 and the flat block at its port.
set input [open $views/${top}_func.sdc]
set text [read $input]
close $input
set lines {}
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line] && [string match {*\[get_ports {clk}\]} $line]} {
        continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    lappend lines $line
}
set context $results/context_func_[string tolower $corner]_$view.sdc
set output [open $context w]
puts $output [join $lines \n]
close $output

# ============================================================================
# Design
# ============================================================================

foreach file [liberty_files $corner] {
    read_liberty $file
}
read_lef $tech_lef

if {$view eq "flat"} {
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $views/$top.v
    link_design $top
    read_sdc $context
    read_spef $views/$top.spef
} else {
    read_liberty $model
    read_lef $views/$top.lef

    # One instance of the block, with the ports of the delivered netlist.
    set input [open $views/$top.v]
    set names {}
    set declarations {}
    set connections {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations "    $direction $range$name;"
            lappend connections ".$name\($name\)"
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $input
    set wrapper $results/${top}_context.v
    set output [open $wrapper w]
    puts $output "module ${top}_context ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "    $top u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${top}_context
    read_sdc $context
}

# ============================================================================
# Worst slack of each interface
# ============================================================================

set interfaces {in out fb}
set table {}
foreach interface $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${interface}_*]
        if {![llength $ports]} {
            continue
        }
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {setup hold} delay {max min} {
            set paths [find_timing_paths $ends $ports -path_delay $delay -sort_by_slack -group_path_count 1]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            dict set table "$interface $direction $side" $slack
        }
    }
}

set record $results/ports_[string tolower $corner]_$view.txt
set output [open $record w]
dict for {key slack} $table {
    puts $output "$key $slack"
}
close $output

if {$view eq "flat"} {
    puts "timing_model: $corner flat slack written to $record"
    exit
}

# ============================================================================
# Comparison
# ============================================================================

set input [open $results/ports_[string tolower $corner]_flat.txt]
set flat {}
while {[gets $input line] >= 0} {
    dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $input

set failed 0
puts [format "timing_model: %-2s %-9s %-6s %-5s %9s %9s %7s" $corner interface path check model flat apart]
dict for {key slack} $table {
    lassign $key interface direction side
    set path [expr {$direction eq "input" ? "in-reg" : "reg-out"}]
    set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
    if {$slack eq "none" || $reference eq "none"} {
        set apart none
        set verdict [expr {$slack eq $reference ? "PASS" : "FAIL"}]
    } else {
        set apart [format %.1f [expr {abs($slack - $reference)}]]
        set verdict [expr {$apart <= $tolerance ? "PASS" : "FAIL"}]
        set slack [format %.1f $slack]
        set reference [format %.1f $reference]
    }
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "timing_model: %-2s %-9s %-6s %-5s %9s %9s %7s  %s" \
        $corner ${interface}_* $path $side $slack $reference $apart $verdict]
}

if {$failed} {
    error "timing_model: $corner FAIL, tolerance $tolerance ps"
}
puts "timing_model: $corner PASS, tolerance $tolerance ps"

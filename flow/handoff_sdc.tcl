# ----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(FLOW_THREADS)

set mode    $::env(HANDOFF_MODE)
set results $::env(HANDOFF_DIR)
set top     $::env(FLOW_TOP)

# ============================================================================
# Design at both corners
# ============================================================================

# Both corners are loaded, so that the register chosen as the reference of
# the port budgets lies near the mean clock arrival at SS and at FF alike.
define_corners ss ff
foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
        read_liberty -corner [string tolower $corner] $file
    }
}
read_db $::env(HANDOFF_DATABASE)

# The delivered parasitics are read ahead of the constraints, because the
# reference register is chosen by its propagated clock latency.
read_spef $results/$top.spef

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)_$mode.sdc

set written $results/${top}_$mode.sdc.body
write_sdc -digits 4 $written

# ============================================================================
# Hand-off file
# ============================================================================

# The header replaces the writer's stamp, which lists the libraries of this
# session only. The port driver is named without its library, which would
# tie the file to the slow corner.
set input [open $written]
set body [read $input]
close $input
file delete $written

set reference ""
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $body -> reference
if {$reference eq ""} {
    error "handoff_sdc: no port budget of $mode names a reference register"
}

# Latency of the reference register against the mean, midway between early
# and late, for the log
foreach corner {ss ff} {
    with_output_to_variable text { report_arrival -scene $corner [get_pins $reference] }
    regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
    puts [format "handoff_sdc: %s %s reference latency %.1f ps, mean %.1f ps" \
        $mode $corner [expr {($early + $late) / 2}] [mean_clock_arrival clk $corner]]
}

set rule "# [string repeat - 76]"
set output [open $results/${top}_$mode.sdc w]
puts $output $rule
puts $output "# ${top}_$mode.sdc : stand-alone $mode mode constraints of $top"
puts $output $rule
puts $output "# Times in ps, capacitances in fF. The clock is propagated through the"
puts $output "# block's own tree. Port budgets count from the clock arrival at the clock"
puts $output "# pin of one register, whose latency lies near the mean of all registers"
puts $output "# at SS and at FF, so that the budgets follow the corner:"
puts $output "#     $reference"
puts $output ""

# With both corners loaded, a derate on a library cell is written once for
# each corner.
set derates {}
foreach line [split [string trimright $body] \n] {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $derates $line]} {
            continue
        }
        dict set derates $line 1
    }
    puts $output $line
}
close $output
puts "handoff_sdc: $mode written to $results/${top}_$mode.sdc, reference $reference"

# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew at SS, TT and FF
# ----------------------------------------------------------------------------

set insertion_most $::env(INSERTION_MOST_PS)
set skew_most      $::env(SKEW_MOST_PS)
set corners        {ss tt ff}

source flow/views.tcl

# ============================================================================
# Design at three corners
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
    foreach file [liberty_files [string toupper $corner]] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(FLOW_DATABASE)

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_CONSTRAINTS)_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Latency is read without the derates that the timing margins add.
unset_timing_derate

# Routed wires are extracted; a database without them is estimated from the
# placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(FLOW_DATABASE)]_clock_tree.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# ============================================================================
# Sinks
# ============================================================================

# Every flip-flop and macro clock pin, reached by the rising clock edge.
# Spare flip-flops have their clock pin tied low and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name [$pin instance]]]} {
        lappend sinks $pin
    }
}

# The rising-edge arrival at a pin, midway between early and late.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || "---" in [list $early $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

set failed 0
set missing 0
foreach corner $corners {
    set latest  -1e9
    set earliest 1e9
    foreach pin $sinks {
        set time [arrival $pin $corner]
        if {$time eq ""} {
            incr missing
            continue
        }
        if {$time > $latest} {
            set latest $time
            set latest_pin [get_full_name $pin]
        }
        if {$time < $earliest} {
            set earliest $time
            set earliest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $insertion_most && $skew <= $skew_most ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "clock_tree: %-2s insertion %6.1f ps  skew %6.1f ps  %s" $corner $latest $skew $verdict]
    puts [format "clock_tree: %-2s latest %s, earliest %s" $corner $latest_pin $earliest_pin]
}

# ============================================================================
# Verdict
# ============================================================================

puts "clock_tree: [llength $sinks] sinks, parasitics $parasitics, limits $insertion_most ps and $skew_most ps"
if {$missing} {
    puts "clock_tree: FAIL, $missing arrivals not found"
    set failed 1
}
if {$failed} {
    error "clock_tree: FAIL"
}
puts "clock_tree: PASS"

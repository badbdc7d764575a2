# ----------------------------------------------------------------------------
# macro_clocks.tcl : SRAM clock arrival, slew and input hold
# ----------------------------------------------------------------------------

set corners {ss tt ff}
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

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(FLOW_DATABASE)]_macro_clocks.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "macro_clocks: parasitics [expr {$routed ? {extracted} : {estimated}}]"

# ============================================================================
# Clock pins
# ============================================================================

set macro_insts [get_cells -filter "ref_name =~ fake*"]
set clock_pins {}
foreach inst $macro_insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
}

# Rising slew as the fastest and the slowest corner give it
foreach pin $clock_pins {
    set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    with_output_to_variable text { report_slews -digits 1 $pin }
    regexp {\^ (\S+):(\S+)} $text -> slew_fast slew_slow
    puts [format "macro_clocks: %-34s slew %5s:%-5s ps  driver %s" [get_full_name $pin] $slew_fast $slew_slow $driver]
}

foreach corner $corners {
    foreach pin $clock_pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
        regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
        puts [format "macro_clocks: %-2s %-34s arrival %6s:%-6s ps" $corner [get_full_name $pin] $early $late]
    }
}

# ============================================================================
# Hold at the macro inputs
# ============================================================================

set data_pins {}
foreach inst $macro_insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend data_pins $pin
        }
    }
}
foreach corner $corners {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -to $data_pins -group_path_count 1 -format end
    }
    if {![regexp {\n(\S+) \(fake\S+\)\s+\S+\s+\S+\s+(\S+)} $text -> worst_pin worst]} {
        error "macro_clocks: no hold path to the macro inputs at $corner"
    }
    puts [format "macro_clocks: %-2s hold at %d macro inputs, worst %s ps at %s" $corner [llength $data_pins] $worst $worst_pin]
}

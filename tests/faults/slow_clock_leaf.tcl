# ----------------------------------------------------------------------------
# slow_clock_leaf.tcl : delay cells ahead of the busiest clock leaf
# ----------------------------------------------------------------------------

source flow/views.tcl
foreach file [liberty_files SS] {
    read_liberty $file
}
read_db $::env(FLOW_DATABASE)
source $platform_dir/setRC.tcl

# ============================================================================
# Leaf buffer with the most clock pins
# ============================================================================

set block [ord::get_db_block]
set leaf ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            incr sinks
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $sinks > $most} {
        set leaf $driver
        set most $sinks
    }
}
if {$leaf eq ""} {
    error "fault: no clock leaf buffer found"
}

# ============================================================================
# Delay cells
# ============================================================================

# Four RVT hold buffers add about 155 ps at FF and 320 ps at SS, beyond the
# skew limit at every corner. They are placed and routed as an ECO, with the
# fill taken out to make room, because extraction refuses a net whose metal
# misses a pin.
set delay_cells 4
set delay_master HB4xp67_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
lassign [$leaf getOrigin] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

global_route -start_incremental
for {set index 0} {$index < $delay_cells} {incr index} {
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$leaf getName]/A] \
        -location $location -buffer_name fault_clock_delay
}
remove_fillers
detailed_placement
global_route -end_incremental
detailed_route
puts "fault: $delay_cells $delay_master ahead of [$leaf getName] ([[$leaf getMaster] getName]), $most clock pins"

write_db $::env(FLOW_DATABASE)

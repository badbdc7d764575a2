# ----------------------------------------------------------------------------
# setup.tcl : views, design, modes, corners and wire values
# ----------------------------------------------------------------------------
# The stage sets design_input (a netlist or a database) before it sources
# this file.

source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Libraries
# ============================================================================

define_corners ss ff
foreach file [liberty_files SS] {
    read_liberty -corner ss $file
}
foreach file [liberty_files FF] {
    read_liberty -corner ff $file
}

# ============================================================================
# Design
# ============================================================================

if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $design_input
    link_design $::env(FLOW_TOP)
}

# ============================================================================
# Modes
# ============================================================================

# The functional mode owns the ss and ff scenes. The shift mode gets scenes
# of its own at the same corners.
set_mode func
read_sdc $::env(FLOW_CONSTRAINTS)_func.sdc

set_mode shift
define_scene shift_ss -mode shift -liberty [liberty_files SS]
define_scene shift_ff -mode shift -liberty [liberty_files FF]
read_sdc $::env(FLOW_CONSTRAINTS)_shift.sdc

set_mode func

# ============================================================================
# Wires
# ============================================================================

# Routing layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
source $platform_dir/setRC.tcl

# Clock wires are planned on M5, whose resistance is well under the mean that
# the kit gives for clock nets.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# pdn.tcl : power grid from the cell rails to the M9 pins
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2, straps on M5 and M6 through the core, narrow M7 straps
# that carry the via stacks up, and a mesh on M8 and M9 whose M9 straps are
# the block's supply pins. No signal is routed on M8 or M9. The M7 straps
# stand at the M6 pitch, because at twice that pitch the static drop at the
# map SRAMs was 2.18% against the 2% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Each SRAM gets M5 straps across the M4 rails of its view, joined to the
# core's M6 straps above, at half the core's M5 pitch for the current that
# a map SRAM draws through its narrow width.
define_pdn_grid -name sram -macro -cells $macro_masters \
    -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# ibc_rate_stall.toml : sign-off configuration of the stall ECO
# ----------------------------------------------------------------------------

include = "signoff/ibc_rate_stall.limits.toml"
design  = "design_stall.json"

# The build folder can be given on the command line (-D build=FOLDER).
[vars]
build = "build"

# The change is functional, so the twice-patched RTL, synthesized, is the
# reference of the equivalence check, and design_stall.json names that RTL.
[files]
synth = "$build/stall_synth/ibc_rate.v"
def   = "$build/eco_stall/ibc_rate.def"
gds   = "$build/eco_stall/ibc_rate.gds"

# ============================================================================
# Frozen design
# ============================================================================

# A change in metal alone on the delivered database of release 1.1: eleven
# spare gates are wired in, and no cell is added, moved, resized or removed.
# The tree is untouched, as no spare flip-flop is used.
[frozen]
start  = "$build/eco_wrap/ibc_rate.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "functional ECO of the write-engine and issue stall on spare cells below the feedback unit"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Eleven nets of the spare gates, the four age nets that they tap and that
# hand their subtractor pins to them, and the group's three tie nets. The
# router moved no neighbouring net.
[[goal]]
figure = "nets_rerouted"
max    = 18

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ibc_rate_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ibc_rate_shift.sdc"]

# ============================================================================
# Ports in the shift mode
# ============================================================================

# The same budgets as in the closed block's configuration.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name     = "fb_*"
modes    = ["shift"]
input_ns = [0.0, 0.518]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ============================================================================
# Scan and reset
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, two-stage synchronizer"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["out_data[2]", "out_data[3]", "out_data[7]", "out_data[61]", "out_data[62]", "out_data[63]", "out_data[64]", "out_data[65]", "out_data[66]", "out_data[67]", "out_data[117]", "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]"]
reason = "kind bits 3:2 and bit 7 of an output beat are zero by the interface, and the upper seven bits of each 24-bit cost are zero because no cost reaches 2^17"

[[allow]]
what   = "unread_input"
names  = ["fb_data[0]", "fb_data[1]", "fb_data[13]", "fb_data[14]", "fb_data[63]"]
reason = "a CU position is a multiple of 4, so the two low bits of x and of y carry nothing, and bit 63 is reserved"

# ============================================================================
# Planted faults of the own checks
# ============================================================================

# As in the closed block's configuration, on the changed database where a
# check reads one, and with the twice-patched RTL in the reset check. The
# placement check has only the placed database.
[[fault]]
name    = "missing_port"
patch   = "tests/faults/missing_port.patch"
command = "make ci-flow CHECK_ONLY=1 BUILD=$build"
says    = "check: constraint names nothing"
needs   = ["$build/place/ibc_rate.odb"]

[[fault]]
name    = "slow_clock_leaf"
build   = "make plant-fault BUILD=$build FAULT_SCRIPT=tests/faults/slow_clock_leaf.tcl FAULT_DATABASE=$build/eco_stall/ibc_rate.odb"
command = "make check-clock-tree-stall CHECK_ONLY=1 BUILD=$build"
says    = "clock_tree: FAIL"
needs   = ["$build/eco_stall/ibc_rate.odb"]

[[fault]]
name    = "cells_to_slvt"
build   = "make plant-fault BUILD=$build FAULT_SCRIPT=tests/faults/cells_to_slvt.tcl FAULT_DATABASE=$build/eco_stall/ibc_rate.odb"
command = "make vt-share-stall CHECK_ONLY=1 BUILD=$build"
says    = "vt_share: SLVT share"
needs   = ["$build/eco_stall/ibc_rate.odb"]

[[fault]]
name    = "cut_scan_link"
build   = "make dft-netlist CHECK_ONLY=1 BUILD=$build DFT_STAGE=eco_stall && tclsh tests/faults/cut_scan_link.tcl $build/dft_eco_stall/ibc_rate.v"
command = "make scan-shift CHECK_ONLY=1 BUILD=$build DFT_STAGE=eco_stall"
says    = "scan shift: FAIL"
needs   = ["$build/eco_stall/ibc_rate.odb"]

[[fault]]
name    = "unreset_ingress_valid"
patch   = "tests/faults/unreset_ingress_valid.patch"
command = "make reset-x CHECK_ONLY=1 BUILD=$build DFT_STAGE=eco_stall RESET_RTL=stall"
says    = "reset X: FAIL"
needs   = ["$build/eco_stall/ibc_rate.odb"]

# ----------------------------------------------------------------------------
# ibc_rate_fast.toml : sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/ibc_rate_fast.limits.toml"
design  = "design_fast.json"

# The build folder can be given on the command line (-D build=FOLDER).
[vars]
build = "build"

# The grade has the function of the 1.06 GHz block: design_fast.json names
# the files of rtl/, and the grade's own synthesis is the reference of the
# equivalence check.
[files]
synth = "$build/fast/synth/ibc_rate.v"
def   = "$build/fast/final/ibc_rate.def"
gds   = "$build/fast/final/ibc_rate.gds"

# ============================================================================
# Runs of release 1.3
# ============================================================================

# The bench list is the locked one. The two cases that release 1.3 added,
# the one-CU-wide picture and the stall case, run as a second list of the
# same testbench, since a bench takes twelve runs at most.
[[extra_bench]]
top      = "ibc_rate_tb"
files    = ["tb/ibc_rate_tb.sv"]
plusargs = ["+test=narrow", "+test=stall"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ibc_rate_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ibc_rate_fast_shift.sdc"]

# ============================================================================
# Ports in the shift mode
# ============================================================================

# The locked budgets name the functional mode only. The same budgets hold
# while shifting, and the scan pins leave 1.6 ns of the 4 ns shift period
# outside the block in each direction.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.332]
output_ns = [0.0, 0.332]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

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

[[allow]]
what   = "unread_input"
names  = ["in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]",
          "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]",
          "in_data[173]", "in_data[174]", "in_data[175]", "in_data[176]",
          "in_data[177]", "in_data[178]", "in_data[179]", "in_data[180]",
          "in_data[181]", "in_data[182]", "in_data[183]", "in_data[184]",
          "in_data[185]", "in_data[186]", "in_data[187]", "in_data[188]",
          "in_data[189]", "in_data[190]", "in_data[191]", "in_data[237]",
          "in_data[238]", "in_data[239]", "in_data[240]", "in_data[241]",
          "in_data[242]", "in_data[243]", "in_data[244]", "in_data[245]",
          "in_data[246]", "in_data[247]", "in_data[248]", "in_data[249]",
          "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]",
          "in_data[254]", "in_data[255]"]
reason = "reserved in every beat (slot bits [63:45] of a candidate beat, header and packet bits above 119); the ring carries the header's neighbour fields and lambda in the slots' reserved bits in their place"

# ============================================================================
# Planted faults of the own checks
# ============================================================================

# As in the 1.06 GHz block's configuration, each in the grade's build folder,
# and a pin moved against the slot in the floorplan check.
[[fault]]
name    = "missing_port"
patch   = "tests/faults/missing_port_fast.patch"
command = "make fast-ci-flow CHECK_ONLY=1 BUILD=$build"
says    = "check: constraint names nothing"
needs   = ["$build/fast/place/ibc_rate.odb"]

[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/move_pin.py $build/fast/place/ibc_rate.def"
command = "make fast-floorplan-check CHECK_ONLY=1 BUILD=$build"
says    = "floorplan: pin out_ready at"
needs   = ["$build/fast/place/ibc_rate.def", "$build/fast/floorplan/ibc_rate.def", "$build/floorplan/ibc_rate.def"]

[[fault]]
name    = "slow_clock_leaf"
build   = "make fast-plant-fault BUILD=$build FAULT_SCRIPT=tests/faults/slow_clock_leaf.tcl FAULT_DATABASE=$build/fast/final/ibc_rate.odb"
command = "make fast-check-clock-tree CHECK_ONLY=1 BUILD=$build"
says    = "clock_tree: FAIL"
needs   = ["$build/fast/final/ibc_rate.odb"]

[[fault]]
name    = "cells_to_slvt"
build   = "make fast-plant-fault BUILD=$build FAULT_SCRIPT=tests/faults/cells_to_slvt.tcl FAULT_DATABASE=$build/fast/final/ibc_rate.odb"
command = "make fast-check-vt CHECK_ONLY=1 BUILD=$build"
says    = "vt_share: SLVT share"
needs   = ["$build/fast/final/ibc_rate.odb"]

[[fault]]
name    = "cut_scan_link"
build   = "make fast-dft-netlist CHECK_ONLY=1 BUILD=$build DFT_STAGE=final && tclsh tests/faults/cut_scan_link.tcl $build/fast/dft_final/ibc_rate.v"
command = "make fast-scan-shift CHECK_ONLY=1 BUILD=$build DFT_STAGE=final"
says    = "scan shift: FAIL"
needs   = ["$build/fast/final/ibc_rate.odb"]

[[fault]]
name    = "unreset_ingress_valid"
patch   = "tests/faults/unreset_ingress_valid.patch"
command = "make fast-reset-x CHECK_ONLY=1 BUILD=$build DFT_STAGE=final"
says    = "reset X: FAIL"
needs   = ["$build/fast/final/ibc_rate.odb"]

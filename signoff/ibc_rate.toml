# ----------------------------------------------------------------------------
# ibc_rate.toml : sign-off configuration of the closed block
# ----------------------------------------------------------------------------

include = "signoff/ibc_rate.limits.toml"
design  = "design.json"

# The build folder can be given on the command line (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/synth/ibc_rate.v"
def   = "$build/final/ibc_rate.def"
gds   = "$build/final/ibc_rate.gds"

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

# The locked budgets name the functional mode only. The same budgets hold
# while shifting, and the scan pins leave 1.6 ns of the 4 ns shift period
# outside the block in each direction.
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

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the reset is held inactive while the chains shift"

# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ----------------------------------------------------------------------------

# Synthesis runs a script whose words are the output folder, the top module,
# the thread count and the RTL files.
SYNTHESIS := gatesyn tools/synth.tcl

# Layout runs a flow script and exits, with an error status if the script
# fails.
LAYOUT    := laypnr -exit

# The equivalence check runs a script whose words are its working folder,
# the top module, the netlist without scan outputs, the synthesis stages,
# the thread count and the RTL files.
EQUIVALENCE := bash tools/equiv.sh

# The simulator compiles and runs a testbench at once, in four states, and
# exits with an error status on $error. Its words are the top module, then
# the sources and plusargs. A netlist runs with the cells' specify blocks
# left out.
SIMULATOR         = poppy sim --seed 1 --threads 4 --build-threads 4 --top $(1) $(2)
SIMULATOR_NETLIST := -nospecify

# Sources that name no time unit get one, so that the 0.943 ns clock's
# phases do not round to zero.
SIMULATOR_TIMESCALE := --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ----------------------------------------------------------------------------

# Synthesis runs a script whose words are the output folder, the top module,
# the thread count and the RTL files.
SYNTHESIS := gatesyn tools/synth.tcl

# Layout runs a flow script and exits, with an error status if the script
# fails.
LAYOUT    := laypnr -exit

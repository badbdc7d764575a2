# ----------------------------------------------------------------------------
# netlist.tcl : netlist of a saved database
# ----------------------------------------------------------------------------

read_db $::env(FLOW_DATABASE)

# Output ports named in FLOW_REMOVE_PORTS are taken off, for a comparison
# with a reference that lacks them. Their nets stay as plain wires.
if {[info exists ::env(FLOW_REMOVE_PORTS)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $::env(FLOW_REMOVE_PORTS) {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

write_verilog $::env(FLOW_NETLIST_OUT)

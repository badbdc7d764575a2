# ----------------------------------------------------------------------------
# netlist.tcl : netlist of a saved database
# ----------------------------------------------------------------------------

# A synthesized netlist is linked against the kit's LEF alone.
if {[file extension $::env(FLOW_DATABASE)] eq ".v"} {
    source [file join [file dirname [info script]] views.tcl]
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $::env(FLOW_DATABASE)
    link_design $::env(FLOW_TOP)
} else {
    read_db $::env(FLOW_DATABASE)
}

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

# ----------------------------------------------------------------------------
# cells_to_slvt.tcl : every second LVT or RVT cell moved to SLVT
# ----------------------------------------------------------------------------

read_db $::env(FLOW_DATABASE)

# The SLVT twin has the footprint and pins of the cell it replaces, so the
# placement and wires stay as they are. Taps, fill, decap and held cells
# (the spare gates) stay too.
set moved 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
        || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    incr seen
    if {$seen % 2} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr moved
}
puts "fault: $moved of $seen LVT and RVT cells moved to SLVT"

write_db $::env(FLOW_DATABASE)

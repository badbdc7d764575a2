# ----------------------------------------------------------------------------
# cut_scan_link.tcl : scan input of one mid-chain flop left open
# ----------------------------------------------------------------------------

set netlist [lindex $argv 0]
set file [open $netlist]
set text [read $file]
close $file

# Flop outputs, which the next flop of a chain reads on its scan input
set outputs [dict create]
foreach {match net} [regexp -all -inline {\.QN?\(([^()]*)\)} $text] {
    dict set outputs [string trim $net] 1
}

# Links from flop to flop, each as the place of its net in the text. Spare
# flops read a tie cell and belong to no chain.
set links {}
foreach {match net} [regexp -all -indices -inline {\.SI\(([^()]*)\)} $text] {
    lassign $net first last
    if {[dict exists $outputs [string trim [string range $text $first $last]]]} {
        lappend links $net
    }
}
if {![llength $links]} {
    puts "fault: no flop-to-flop scan link in $netlist"
    exit 1
}

# Middle link cut
set middle [expr {[llength $links] / 2}]
lassign [lindex $links $middle] first last
puts "fault: link $middle of [llength $links] cut from net [string trim [string range $text $first $last]]"

set file [open $netlist w]
puts -nonewline $file [string replace $text $first $last ""]
close $file

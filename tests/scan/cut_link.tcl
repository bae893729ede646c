lassign $argv netlist_file report_file chain mode output_file

set members {}
set current ""
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current == $chain && [regexp {^\s+(\S+)$} $line -> flop]} { lappend members [string map {\\ {}} $flop] }
}
close $report
if {[llength $members] < 3} { error "chain $chain has [llength $members] flops" }
set middle [expr {[llength $members] / 2}]

set netlist [open $netlist_file]
set lines [split [read $netlist] \n]
close $netlist

# the line of a flop's scan input connection, and the net on it
proc scan_input {lines flop} {
    set header [lsearch -regexp $lines "^\\s*sg13g2_sdf\\S+\\s+\\\\?[regsub -all {[][$.\\]} $flop {\\&}]\\s+\\("]
    if {$header < 0} { error "no flop $flop in the netlist" }
    for {set index $header} {$index < [llength $lines]} {incr index} {
        if {[regexp {\.SCD\((.*?)\)} [lindex $lines $index] -> net]} { return [list $index $net] }
        if {[string match {*);*} [lindex $lines $index]]} break
    }
    error "flop $flop has no scan input"
}

# The link into the middle flop of the chain is broken. A skip gives the
# flop the scan input of the flop before it, which drops that one from the
# chain.
lassign [scan_input $lines [lindex $members $middle]] index net
switch $mode {
    cut { set replacement "1'b0" }
    skip { set replacement [lindex [scan_input $lines [lindex $members [expr {$middle - 1}]]] 1] }
    invert { set replacement "~$net" }
    default { error "mode $mode is none of cut, skip, invert" }
}
lset lines $index [string map [list ".SCD($net)" ".SCD($replacement)"] [lindex $lines $index]]

set output [open $output_file w]
puts -nonewline $output [join $lines \n]
close $output
puts "scan link $mode at flop $middle of chain $chain ([lindex $members $middle]): .SCD($net) now .SCD($replacement)"

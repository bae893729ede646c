lassign $argv report_file netlist_file header_file chain_count

# chains of the stitching report, with their members in shift order
set clocks {}
set lengths {}
set members {}
set chain ""
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+)$} $line -> chain clock length]} {
        if {[dict exists $lengths $chain]} { error "chain $chain is listed twice" }
        dict set clocks $chain $clock
        dict set lengths $chain $length
        dict set counts $chain 0
    } elseif {[regexp {^\s+(\S+)$} $line -> flop] && $chain ne ""} {
        set flop [string map {\\ {}} $flop]
        if {[dict exists $members $flop]} { error "$flop stands in chains [dict get $members $flop] and $chain" }
        dict set members $flop $chain
        dict incr counts $chain
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in $report_file: $line"
    }
}
close $report

if {![string is integer -strict $chain_count] || $chain_count < 1} { error "no chain count given" }
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend chains $chain }
if {[lsort -integer [dict keys $lengths]] ne $chains} {
    error "$report_file holds chains [dict keys $lengths], expected $chains"
}
foreach chain $chains {
    if {[dict get $lengths $chain] != [dict get $counts $chain]} {
        error "chain $chain lists [dict get $counts $chain] flops and counts [dict get $lengths $chain]"
    }
}

# Every scan flop of the netlist must be on exactly one chain of the report.
# Spare flops (spare_*) are outside the chains and are left out by name.
set flops {}
set spares 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*sg13g2_sdf\S+\s+\\?(\S+)\s+\(} $line -> name]} {
        if {[string match spare_* $name]} {
            incr spares
        } else {
            dict set flops $name 1
        }
    }
}
close $netlist

set unchained [lmap flop [dict keys $flops] { expr {[dict exists $members $flop] ? [continue] : $flop} }]
if {[llength $unchained]} {
    error "[llength $unchained] scan flops of the netlist are on no chain, such as [lindex $unchained 0]"
}
set absent [lmap flop [dict keys $members] { expr {[dict exists $flops $flop] ? [continue] : $flop} }]
if {[llength $absent]} {
    error "[llength $absent] chain members are not scan flops of the netlist, such as [lindex $absent 0]"
}

set header [open $header_file w]
set ordered [lmap chain $chains { dict get $lengths $chain }]
set last [expr {$chain_count - 1}]
puts $header "localparam integer CHAINS = $chain_count;"
puts $header "localparam integer CHAIN_LENGTH \[0:$last\] = '{[join $ordered {, }]};"
set names [lmap chain $chains { string cat \" [dict get $clocks $chain] \" }]
puts $header "localparam string CHAIN_CLOCK \[0:$last\] = '{[join $names {, }]};"
close $header
puts "scan chains: $ordered flops, [dict size $flops] scan flops in the netlist, $spares spare flops (spare_*) left out"

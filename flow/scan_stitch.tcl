set block [ord::get_db_block]

source [file join [file dirname [info script]] trace.tcl]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A band of flops in columns, each column walked the other way from the last,
# from west to east or back.
proc walk_band {flops eastward} {
    if {![llength $flops]} { return {} }
    set xs [lmap flop $flops { lindex [centre $flop] 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set column [expr {max(5000.0, 4.0 * ($east - $west) / [llength $flops])}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set index [expr {int(($x - $west) / $column)}]
        if {!$eastward} { set index [expr {-$index}] }
        set rank [expr {($index % 2) ? -$y : $y}]
        lappend keyed [list $index $rank $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A scan port had no load or a tie cell as driver when the ports were
# buffered, so it gets its own port buffer here, beside its pin.
proc port_buffer {port name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set buffer [odb::dbInst_create $block $master $name]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# scan flops by clock port, and those whose data comes straight from a port
set domains {}
set port_fed {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [port_behind [$inst findITerm CLK]]
    if {![llength $source]} {
        error "[$inst getName] has no clock from a port"
    }
    lassign $source clock inversions
    if {$inversions % 2} {
        error "[$inst getName] takes the falling edge of $clock"
    }
    dict lappend domains $clock $inst
    if {[llength [port_behind [$inst findITerm D]]]} { dict set port_fed $inst 1 }
}

set plan [list clk $::env(SCAN_CHAINS_CORE) 0 cfg_clk 1 $::env(SCAN_CHAINS_CORE)]
if {[llength [dict keys $domains]] != 2} {
    error "scan flops on clocks [dict keys $domains], expected clk and cfg_clk"
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach {clock count first} $plan {
    # Two bands of flops by height for each chain: out east on the lower
    # band, back west on the upper, so that both ends lie near the west edge.
    set flops [dict get $domains $clock]
    set ordered [lmap flop $flops { list [lindex [centre $flop] 1] $flop }]
    set ordered [lmap entry [lsort -real -index 0 $ordered] { lindex $entry 1 }]
    set bands [expr {2 * $count}]
    set size [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set lower [lrange $ordered [expr {$size * 2 * $chain / $bands}] [expr {$size * (2 * $chain + 1) / $bands - 1}]]
        set upper [lrange $ordered [expr {$size * (2 * $chain + 1) / $bands}] [expr {$size * (2 * $chain + 2) / $bands - 1}]]
        set members [concat [walk_band $lower 1] [walk_band $upper 0]]

        # No chain ends on a flop whose data comes from a port, such as the
        # first stage of a reset synchronizer.
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $port_fed [lindex $members $last]]} break
        }
        if {$last < 0} { error "chain on $clock holds only flops fed from ports" }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set index [expr {$first + $chain}]
        set port [$block findBTerm "scan_in\[$index\]"]
        set input [$port getNet]
        set buffered 0
        foreach load [$input getITerms] {
            if {[regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
                set input [[[$load getInst] findITerm X] getNet]
                set buffered 1
            }
        }
        if {!$buffered} {
            set buffer [port_buffer $port scan_in_buffer_$index]
            [$buffer findITerm A] connect $input
            set input [odb::dbNet_create $block scan_in_buffered_$index]
            [$buffer findITerm X] connect $input
        }
        set previous $input
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
            }
            set previous [$output getNet]
        }

        # The output port took a tie cell until now, perhaps behind a port buffer.
        set port [$block findBTerm "scan_out\[$index\]"]
        set driver [net_driver [$port getNet]]
        if {[regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            set driver_input [[$driver getInst] findITerm A]
            set tie [net_driver [$driver_input getNet]]
            $driver_input connect $previous
        } else {
            set tie $driver
            set port_net [$port getNet]
            $tie disconnect
            set buffer [port_buffer $port scan_out_buffer_$index]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $port_net
        }
        if {[string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            set tie_net [$tie getNet]
            if {$tie_net eq "NULL"} {
                odb::dbInst_destroy [$tie getInst]
            } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $tie_net
            }
        }

        puts $report "chain $index clock $clock flops [llength $members]"
        foreach flop $members { puts $report "  [$flop getName]" }
        puts "scan: chain $index on $clock, [llength $members] flops"
    }
}
close $report

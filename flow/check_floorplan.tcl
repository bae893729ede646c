source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set report [open $::env(REPORTS_DIR)/3_check_floorplan.txt w]

proc fault {text} {
    upvar faults faults
    lappend faults $text
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# utilization as sign-off counts it: cells and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100 * $cell_area / ($core_area - $macro_area)}]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] \
    [microns [$die dx]] [microns [$die dy]]]
puts $report [format "cells %d, %.0f um2; macros %d, %.0f um2" [llength $cells] $cell_area [llength $macros] $macro_area]
puts $report [format "utilization %.1f %%, cell density outside the macros %.1f %%" $utilization $density]
if {$utilization > $::env(CORE_TARGET_UTILIZATION)} {
    fault [format "utilization %.1f %% is over the target of %s %%" $utilization $::env(CORE_TARGET_UTILIZATION)]
}
if {abs([microns [$core dx]] / [microns [$core dy]] - $::env(CORE_WIDTH_PER_HEIGHT)) > 0.05} {
    fault "the core is not $::env(CORE_WIDTH_PER_HEIGHT) times as wide as high"
}

# macros: rows, orientation, the north edge, halos
set expected $::env(FLOORPLAN_MACROS)
if {[llength $macros] != [llength $expected] / 4} {
    fault "[llength $macros] macros, expected [expr {[llength $expected] / 4}]"
}
set rows {}
foreach {master wrapper orientation row} $expected {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fault "expected one $master under $wrapper, found [llength $found]"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict lappend rows $row $inst
    if {[$inst getOrient] ne $orientation} { fault "$wrapper is [$inst getOrient], not $orientation" }
    if {![$inst isFixed]} { fault "$wrapper is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "$wrapper is not inside the core"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} { fault "$wrapper is not flush with the north edge" }
    puts $report [format "%-9s %s at %.2f %.2f" $wrapper [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach row {north second} {
    set previous ""
    foreach inst [dict get $rows $row] {
        if {$previous ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMax]} {
            fault "[$inst getName] is not east of [$previous getName]"
        }
        if {[[$inst getBBox] yMin] != [[[lindex [dict get $rows $row] 0] getBBox] yMin]} {
            fault "[$inst getName] is out of its row"
        }
        set previous $inst
    }
}
if {[[[lindex [dict get $rows second] 0] getBBox] yMax] >= [[[lindex [dict get $rows north] 0] getBBox] yMin]} {
    fault "the second row is not below the north row"
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
        }
    }
}
puts $report "cells inside a macro halo: $intruders"
if {$intruders} { fault "$intruders cells lie within a macro halo" }

# pins: edge and order
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box [$bterm getName]] x0 y0 x1 y1 layer
    set name [$bterm getName]
    if {$y0 == 0} {
        set side south
    } elseif {$x0 == 0} {
        set side west
    } elseif {$y1 == $die_y1} {
        set side north
    } else {
        set side east
    }
    dict set sides $name [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault "$name is on $layer" }
}
proc side_of {name} { upvar sides sides; lindex [dict get $sides $name] 0 }
proc x_of {name} { upvar sides sides; lindex [dict get $sides $name] 1 }
foreach name [dict keys $sides] {
    set side [side_of $name]
    set x [x_of $name]
    if {[regexp {^(bin_|llr_)} $name]} {
        if {$side ne "south"} { fault "$name is on the $side edge" }
        if {[string match bin_* $name] && $x > $die_x1 / 2} { fault "$name is east of the middle" }
        if {[string match llr_* $name] && $x < $die_x1 / 2} { fault "$name is west of the middle" }
    } elseif {$side ne "west"} {
        fault "$name is on the $side edge"
    }
}

# bins: lane 0 before lane 1, I before Q, most significant bit first
set lanes [expr {[llength [lsearch -all [dict keys $sides] {bin_i\[*}]] / 12}]
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bus {bin_i bin_q} {
        for {set bit 11} {$bit >= 0} {incr bit -1} { lappend order "$bus\[[expr {12 * $lane + $bit}]\]" }
    }
}
# llr words: LLR 0 at the west end, each LLR most significant bit first
for {set llr 0} {$llr < 24} {incr llr} {
    for {set bit 4} {$bit >= 0} {incr bit -1} { lappend order "llr_data\[[expr {5 * $llr + $bit}]\]" }
}
set previous ""
foreach name $order {
    if {![dict exists $sides $name]} { fault "no pin $name"; continue }
    if {$previous ne "" && [x_of $name] <= [x_of $previous] && [string range $name 0 2] eq [string range $previous 0 2]} {
        fault "$name is not east of $previous"
    }
    set previous $name
}
puts $report "pins: [dict size $sides] signal pins checked for edge and order"

# scan chains: from each scan input through the scan pins to its output
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm X] getNet] $port]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        if {[lindex [port_behind [$inst findITerm SCE]] 0] ne "scan_en"} {
            fault "[$inst getName] takes its scan enable from elsewhere"
        }
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
if {$plain_flops} { fault "$plain_flops flops are not scan flops" }
set chained 0
set scan_ins [lsort -dictionary [lsearch -all -inline [dict keys $sides] {scan_in*}]]
set chain_count [expr {$::env(SCAN_CHAINS_CORE) + 1}]
if {[llength $scan_ins] != $chain_count} { fault "[llength $scan_ins] scan inputs, expected $chain_count" }
foreach scan_in $scan_ins {
    set index [string trim [string range $scan_in 7 end] {[]}]
    set clock [expr {$index == [llength $scan_ins] - 1 ? "cfg_clk" : "clk"}]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { fault "chain $index forks"; break }
        set last [[lindex $loads 0] getInst]
        incr length
        if {[lindex [port_behind [$last findITerm CLK]] 0] ne $clock} {
            fault "chain $index leaves $clock at [$last getName]"
        }
        set net [[$last findITerm Q] getNet]
        if {$length > $scan_flops} { fault "chain $index loops"; break }
    }
    incr chained $length
    if {$last eq "" || ![reaches_port $net "scan_out\[$index\]"]} {
        fault "chain $index does not end at scan_out\[$index\]"
    } elseif {[llength [port_behind [$last findITerm D]]]} {
        fault "chain $index ends on [$last getName], whose data comes from a port"
    }
    puts $report "chain $index on $clock: $length flops"
}
if {$chained != $scan_flops} { fault "chains hold $chained of $scan_flops scan flops" }

# Signal nets stay within the library's fanout of 8, the scan enable's tree
# among them; clock nets wait for the tree.
set crowded 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set clock 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {!$clock && $loads > 8} { incr crowded }
}
puts $report "signal nets over a fanout of 8: $crowded"
if {$crowded} { fault "$crowded signal nets drive more than 8 pins" }

# routing layers and the grid
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fault "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                fault "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} {
        fault "[$net getName] has its pins on [lsort -unique $pin_layers], not TopMetal1"
    }
    check_power_grid -net [$net getName]
}
check_placement

# placed timing at the slow corner, for the run table
estimate_parasitics -placement
puts $report [format "setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns (worst corner, placed, ideal clocks)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORTS_DIR)/3_check_floorplan.txt
set report [open $::env(REPORTS_DIR)/3_check_floorplan.txt a]

foreach text $faults {
    puts $report "FAULT: $text"
    puts "FAULT: $text"
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults, see $::env(REPORTS_DIR)/3_check_floorplan.txt"
}

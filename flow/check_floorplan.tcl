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
set spare_area 0.0
set revision_area 0.0
set macros {}
set cells {}
set spares {}
set revision_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            lappend spares $inst
        } elseif {[regexp {^revision_\d+_(high|low)$} [$inst getName]]} {
            set revision_area [expr {$revision_area + $area}]
            lappend revision_cells $inst
        }
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100 * $cell_area / ($core_area - $macro_area)}]
set design_cells [expr {[llength $cells] - [llength $spares] - [llength $revision_cells]}]
set design_area [expr {$cell_area - $spare_area - $revision_area}]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] \
    [microns [$die dx]] [microns [$die dy]]]
puts $report [format "cells %d, %.0f um2; macros %d, %.0f um2" $design_cells $design_area [llength $macros] $macro_area]
puts $report [format "spare cells %d, %.0f um2; revision cells %d, %.0f um2" [llength $spares] $spare_area \
    [llength $revision_cells] $revision_area]
puts $report [format "utilization %.1f %%, of which spare and revision cells %.2f %%; cell density outside the macros %.1f %%" \
    $utilization [expr {100 * ($spare_area + $revision_area) / $core_area}] $density]
if {$utilization > $::env(CORE_TARGET_UTILIZATION)} {
    fault [format "utilization %.1f %% is over the target of %s %%" $utilization $::env(CORE_TARGET_UTILIZATION)]
}
if {abs([microns [$core dx]] / [microns [$core dy]] - $::env(CORE_WIDTH_PER_HEIGHT)) > 0.05} {
    fault "the core is not $::env(CORE_WIDTH_PER_HEIGHT) times as wide as high"
}

# macros: rows, orientation, the north edge, halos
source [file join [file dirname [info script]] macro_rules.tcl]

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
# Spare flops (spare_*) are outside the chains and are checked with the
# other spare cells below.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_sdf* $master]} { incr spare_flops }
        continue
    }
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
puts $report "scan flops: $scan_flops, and $spare_flops spare flops (spare_*) left out of the chains and these checks"

# spare clusters: the mix of each, by master
set cluster_mix {
    sg13g2_sdfrbpq_1 4 sg13g2_inv_1 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3
    sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 1
}
set clusters {}
set spare_kinds {}
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(\d{3})_([a-z0-9]*[a-z])(\d+)$} $name -> cluster kind]} {
        fault "spare count: $name is not named spare_<cluster>_<kind><index>"
        continue
    }
    dict lappend clusters $cluster $inst
    dict incr spare_kinds $master
    if {($kind eq "tie") != ($master eq "sg13g2_tielo") || ($kind eq "flop") != ($master eq "sg13g2_sdfrbpq_1")} {
        fault "spare count: $name is a $master"
    } elseif {$kind ne "tie" && ![dict exists $cluster_mix $master]} {
        fault "spare count: $name is a $master, which no cluster holds"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault "spare count: $name is [$inst getPlacementStatus], not FIRM"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        fault "spare count: $name is not kept from repair (dont_touch)"
    }
}
puts $report "spare cells: [dict size $clusters] clusters"
foreach master [lsort [dict keys $spare_kinds]] {
    puts $report [format "  %-18s %5d" $master [dict get $spare_kinds $master]]
}
if {[llength $spares] == 0} { fault "spare count: no spare cells" }
set index 0
foreach cluster [lsort [dict keys $clusters]] {
    if {$cluster ne [format %03d $index]} { fault "spare count: cluster [format %03d $index] is missing" }
    set index [expr {[scan $cluster %d] + 1}]
    set count {}
    foreach inst [dict get $clusters $cluster] { dict incr count [[$inst getMaster] getName] }
    dict for {master expected} $cluster_mix {
        set found [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
        if {$found != $expected} { fault "spare count: cluster $cluster has $found $master, expected $expected" }
    }
    if {![dict exists $count sg13g2_tielo]} { fault "spare count: cluster $cluster has no tie cell" }
}

# spare inputs: each gate, and the D, SCD and SCE of each flop, on one tie
# cell of its own cluster, and no tie cell loaded past 8
proc source_through_buffers {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return [list $driver $inversions] }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return [list $driver $inversions] }
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

set tie_loads {}
foreach inst $spares {
    if {![regexp {^spare_(\d{3})_([a-z0-9]*[a-z])\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} continue
    set ties {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B}} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || [string match *dbBTerm* $driver] ||
            ![regexp "^spare_${cluster}_tie\\d+\$" [[$driver getInst] getName]]} {
            fault "spare tie: [$inst getName] $pin is not on a tie cell of cluster $cluster"
            continue
        }
        lappend ties [[$driver getInst] getName]
        dict incr tie_loads [[$driver getInst] getName]
    }
    if {[llength [lsort -unique $ties]] > 1} {
        fault "spare tie: [$inst getName] has its inputs on [join [lsort -unique $ties] { and }]"
    }
}
dict for {tie loads} $tie_loads {
    if {$loads > 8} { fault "spare tie: $tie drives $loads inputs" }
}
set most [lindex [lsort -integer [dict values $tie_loads]] end]
puts $report "spare tie cells: [dict size $tie_loads] loaded, at most [expr {$most eq {} ? 0 : $most}] inputs each"

# spare outputs open, spare flops off the chains, on the ungated clk and
# the core reset
set core_reset_sync {}
foreach inst $cells {
    if {[regexp {(^|\.)u_core_reset_sync\.} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend core_reset_sync $inst
    }
}
if {[llength $core_reset_sync] == 0} { fault "spare reset: no flop of u_core_reset_sync found" }
proc from_core_reset_sync {driver} {
    upvar core_reset_sync core_reset_sync
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { return 0 }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [net_driver [$input getNet]]
        if {$source ne "" && ![string match *dbBTerm* $source] && [$source getInst] in $core_reset_sync} { return 1 }
    }
    return 0
}

foreach inst $spares {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                fault "spare output: $name [[$iterm getMTerm] getName] drives [[$load getInst] getName] [[$load getMTerm] getName]"
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            fault "spare output: $name [[$iterm getMTerm] getName] drives port [$bterm getName]"
        }
    }
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue

    set data [lindex [source_through_buffers [$inst findITerm SCD]] 0]
    if {$data ne "" && ![string match *dbBTerm* $data] && [[[$data getInst] getMaster] findMTerm CLK] ne "NULL"} {
        fault "spare chain: $name SCD comes from the flop [[$data getInst] getName]"
    }
    if {[lindex [port_behind [$inst findITerm SCE]] 0] eq "scan_en"} {
        fault "spare chain: $name SCE is on scan_en"
    }

    set clock [lindex [source_through_buffers [$inst findITerm CLK]] 0]
    if {$clock eq ""} {
        fault "spare clock: $name CLK is not connected"
    } elseif {![string match *dbBTerm* $clock] || [$clock getName] ne "clk"} {
        set from [expr {[string match *dbBTerm* $clock] ? "port [$clock getName]" : "[[$clock getInst] getName]"}]
        fault "spare clock: $name CLK comes from $from, not the ungated clk"
    }

    lassign [source_through_buffers [$inst findITerm RESET_B]] reset inversions
    if {![from_core_reset_sync $reset] || $inversions % 2} {
        fault "spare reset: $name RESET_B is not on the core reset"
    }
}

# Pitch: every logic cell has 8 spare flops and 24 spare gates within
# 250 um of routed length. Centres are turned by 45 degrees (x + y, x - y),
# where the diamond of routed length becomes a square, and binned at the
# radius, so each cell looks into nine bins.
set radius [expr {round(250 * $dbu)}]
set bins {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    dict lappend bins "[expr {$u / $radius}] [expr {$v / $radius}]" $u $v [expr {$master eq "sg13g2_sdfrbpq_1"}]
}
set logic_cells 0
set short 0
set worst ""
set worst_score 1e9
foreach inst $cells {
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {^revision_\d+_(high|low)$} $name]} continue
    if {[string match *WELLTAP* [[$inst getMaster] getType]] || [string match ENDCAP* [[$inst getMaster] getType]]} continue
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set u0 [expr {$x + $y}]
    set v0 [expr {$x - $y}]
    set bin_u [expr {$u0 / $radius}]
    set bin_v [expr {$v0 / $radius}]
    set flops 0
    set gates 0
    foreach du {-1 0 1} {
        foreach dv {-1 0 1} {
            set key "[expr {$bin_u + $du}] [expr {$bin_v + $dv}]"
            if {![dict exists $bins $key]} continue
            foreach {u v flop} [dict get $bins $key] {
                if {abs($u - $u0) <= $radius && abs($v - $v0) <= $radius} {
                    if {$flop} { incr flops } else { incr gates }
                }
            }
        }
    }
    set score [expr {min($flops / 8.0, $gates / 24.0)}]
    if {$score < 1} { incr short }
    if {$score < $worst_score} {
        set worst_score $score
        set worst [list $name $flops $gates [microns $x] [microns $y]]
    }
}
lassign $worst name flops gates x y
puts $report [format "spare pitch: %d logic cells, worst %s at %.1f %.1f with %d spare flops and %d spare gates within 250 um" \
    $logic_cells $name $x $y $flops $gates]
if {$short} {
    fault "spare pitch: $short logic cells lack 8 spare flops or 24 spare gates within 250 um, worst $name with $flops flops and $gates gates"
}

# revision pairs: a tie-low and a tie-high side by side, the bit's net on
# one of them and into the read multiplexer
proc reaches_read_data {net bit depth} {
    if {$depth == 0 || $net eq "NULL" || [info exists ::seen($net)]} { return 0 }
    set ::seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            if {[regexp "(^|\\.)u_regs\\.s_axi_rdata\\\[$bit\\\]" [string map {\\ {}} [$inst getName]]]} { return 1 }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [reaches_read_data [$output getNet] $bit [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}
for {set bit 0} {$bit < 8} {incr bit} {
    set low [$block findInst revision_${bit}_low]
    set high [$block findInst revision_${bit}_high]
    set present 1
    foreach inst [list $low $high] side {low high} master {sg13g2_tielo sg13g2_tiehi} {
        if {$inst eq "NULL"} {
            fault "revision pair: revision_${bit}_$side is missing"
            set present 0
            continue
        }
        if {[[$inst getMaster] getName] ne $master} { fault "revision pair: revision_${bit}_$side is not a $master" }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fault "revision pair: revision_${bit}_$side is [$inst getPlacementStatus], not FIRM"
        }
        if {![$inst isDoNotTouch]} { fault "revision pair: revision_${bit}_$side is not kept from repair (dont_touch)" }
    }
    if {!$present} continue
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    if {[$low_box yMin] != [$high_box yMin] || [$low getOrient] ne [$high getOrient] || [$low_box xMax] != [$high_box xMin]} {
        fault "revision pair: revision_${bit}_low and revision_${bit}_high are not side by side"
    }
    set net [$block findNet revision_$bit]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [string match *dbBTerm* $driver] || [$driver getInst] ni [list $low $high]} {
        fault "revision pair: net revision_$bit is not driven by revision_${bit}_low or revision_${bit}_high"
        continue
    }
    set other [expr {[$driver getInst] eq $low ? $high : $low}]
    foreach iterm [$other getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            fault "revision pair: [$other getName] output is not open"
        }
    }
    set gate 0
    array unset ::seen
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [reaches_read_data [$output getNet] $bit 10]} { set gate 1 }
        }
    }
    if {!$gate} { fault "revision pair: net revision_$bit reaches no gate of the read multiplexer for u_regs.s_axi_rdata\[$bit\]" }
    puts $report "revision bit $bit: [[$driver getInst] getName] drives revision_$bit"
}

# Signal nets stay within the library's fanout of 8, the scan enable's tree
# among them; clock nets wait for the tree.
set crowded 0
set most_loads 0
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
    if {!$clock && $loads > 8} {
        incr crowded
        if {$loads > $most_loads} {
            set most_loads $loads
            set most_net [$net getName]
        }
    }
}
puts $report "signal nets over a fanout of 8: $crowded"
if {$crowded} { fault "$crowded signal nets drive more than 8 pins, the most $most_net with $most_loads" }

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
if {[catch check_placement message]} { fault "placement: $message" }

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

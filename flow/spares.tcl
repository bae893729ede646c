set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# utilization of the design's cells and macros, and with the spare and
# revision cells
proc utilization {} {
    set block [ord::get_db_block]
    set design 0.0
    set added 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match spare_* [$inst getName]] || [string match revision_* [$inst getName]]} {
            set added [expr {$added + $area}]
        } else {
            set design [expr {$design + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    list [expr {100 * $design / $core_area}] [expr {100 * ($design + $added) / $core_area}]
}
lassign [utilization] design_before utilization_before

# cluster contents
set flop_master sg13g2_sdfrbpq_1
set flop_count 4
set flop_tied {D SCD SCE}
set gate_kinds {
    inv sg13g2_inv_1 2
    nand sg13g2_nand2_1 3
    nor sg13g2_nor2_1 3
    a21oi sg13g2_a21oi_1 1
    xor sg13g2_xor2_1 1
    mux sg13g2_mux2_1 1
    buf sg13g2_buf_8 1
}
set tie_master sg13g2_tielo
set tie_fanout 8

# members: {tied_input_count name master tied_pins}
set members {}
for {set index 0} {$index < $flop_count} {incr index} {
    lappend members [list [llength $flop_tied] flop$index $flop_master $flop_tied]
}
foreach {kind master count} $gate_kinds {
    set inputs {}
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list [llength $inputs] $kind$index $master $inputs]
    }
}

# Members go to tie cells largest first, each to the first tie with room, so
# no tie drives more than tie_fanout inputs and no member is split.
set ties {}
foreach member [lsort -integer -decreasing -index 0 $members] {
    set load [lindex $member 0]
    set member [lrange $member 1 end]
    set placed 0
    for {set index 0} {$index < [llength $ties]} {incr index} {
        lassign [lindex $ties $index] used group
        if {$used + $load <= $tie_fanout} {
            lset ties $index [list [expr {$used + $load}] [concat $group [list $member]]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend ties [list $load [list $member]] }
}

# Each tie stands first in its group, and the widest groups go each to the
# narrowest shelf; as many shelves as the widest group divides the total.
set groups {}
set total 0
set widest 0
for {set index 0} {$index < [llength $ties]} {incr index} {
    set group [list [list tie$index $tie_master {} $index]]
    foreach member [lindex $ties $index 1] { lappend group [linsert $member end $index] }
    set width 0
    foreach member $group { incr width [[$db findMaster [lindex $member 1]] getWidth] }
    lappend groups [list $width $group]
    incr total $width
    set widest [expr {max($widest, $width)}]
}
set shelf_count [expr {($total + $widest - 1) / $widest}]
set shelves [lrepeat $shelf_count {0 {}}]
foreach entry [lsort -integer -decreasing -index 0 $groups] {
    set narrowest 0
    for {set index 1} {$index < $shelf_count} {incr index} {
        if {[lindex $shelves $index 0] < [lindex $shelves $narrowest 0]} { set narrowest $index }
    }
    lassign [lindex $shelves $narrowest] used list
    lset shelves $narrowest [list [expr {$used + [lindex $entry 0]}] [concat $list [lindex $entry 1]]]
}
set ::spare_template [lmap shelf $shelves { lindex $shelf 1 }]
set ::spare_tie_count [llength $ties]

# clock and reset of the spare flops
set ::spare_clock [[$block findBTerm clk] getNet]

set sync NULL
foreach inst [$block getInsts] {
    if {[string match *u_core_reset_sync.second_stage* [$inst getName]]} { set sync $inst }
}
if {$sync eq "NULL"} { error "spares: no core reset synchronizer" }
set sync_net NULL
foreach iterm [$sync getITerms] {
    if {[$iterm isOutputSignal]} { set sync_net [$iterm getNet] }
}

# The core reset is the output of the cell behind the synchronizer's last
# flop whose buffer tree reaches the most reset pins, and every net of that
# tree can take a spare flop.
proc buffer_tree {root} {
    set nets {}
    set resets 0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
            }
        }
    }
    list $resets $nets
}

set tree {0 {}}
foreach iterm [$sync_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $sync} continue
    foreach other [$inst getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
        set candidate [buffer_tree [$other getNet]]
        if {[lindex $candidate 0] > [lindex $tree 0]} { set tree $candidate }
    }
}
if {![lindex $tree 0]} { error "spares: the core reset synchronizer drives no reset pin" }
set ::spare_resets {}
foreach net [lindex $tree 1] {
    lappend ::spare_resets [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
}

proc nearest_reset {x y} {
    set best {}
    foreach entry $::spare_resets {
        lassign $entry net rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    lindex $best 1
}

# One cluster at the free spot nearest (x, y); returns the flop and gate
# centres, or {} when that spot is farther than limit.
set ::clusters {}
proc add_cluster {x y limit} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set width 0
    foreach shelf $::spare_template {
        set shelf_width 0
        foreach member $shelf { incr shelf_width [[$db findMaster [lindex $member 1]] getWidth] }
        set width [expr {max($width, $shelf_width)}]
    }
    set spot [free_sites_find $width [llength $::spare_template] $x $y]
    if {![llength $spot] || [lindex $spot 0] > $limit} { return {} }

    set number [format %03d [llength $::clusters]]
    set nets {}
    for {set index 0} {$index < $::spare_tie_count} {incr index} {
        lappend nets [odb::dbNet_create $block spare_${number}_tied$index]
    }
    set shelves {}
    set cells {}
    foreach shelf $::spare_template {
        set row {}
        foreach member $shelf {
            lassign $member name master tied tie
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$name]
            set net [lindex $nets $tie]
            if {[string match tie* $name]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $net }
                }
            }
            foreach pin $tied { [$inst findITerm $pin] connect $net }
            lappend row $inst
            lappend cells [list $name $inst]
        }
        lappend shelves $row
    }
    free_sites_put $shelves $spot

    set reset [nearest_reset $x $y]
    set flops {}
    set gates {}
    foreach entry $cells {
        lassign $entry name inst
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match flop* $name]} {
            [$inst findITerm CLK] connect $::spare_clock
            [$inst findITerm RESET_B] connect $reset
            lappend flops $centre
        } elseif {![string match tie* $name]} {
            lappend gates $centre
        }
        # the tree builder reconnects the flops' clock pins, so they are kept after it
        if {![string match flop* $name]} { $inst setDoNotTouch 1 }
    }
    foreach net $nets { $net setDoNotTouch 1 }

    set points [concat $flops $gates]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set cluster [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] $flops $gates]
    lappend ::clusters $cluster
    return $cluster
}

# spare flops and gates of one cluster within reach of (x, y)
proc cluster_reach {cluster x y reach} {
    lassign $cluster x0 y0 x1 y1 flops gates
    set near [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$near > $reach} { return {0 0} }
    set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$far <= $reach} { return [list [llength $flops] [llength $gates]] }
    set counts {}
    foreach points [list $flops $gates] {
        set count 0
        foreach point $points {
            lassign $point px py
            if {abs($px - $x) + abs($py - $y) <= $reach} { incr count }
        }
        lappend counts $count
    }
    return $counts
}

free_sites_init

# grid of clusters
# Columns and rows run from edge to edge of the core at no more than the
# pitch. A point whose free spot lies more than half a pitch away stands in a
# macro, where no logic needs it; the check below adds what its loss leaves.
set pitch [expr {round($::env(SPARE_GRID_PITCH) * $dbu)}]
set grid_columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set grid_rows [expr {([$core dy] + $pitch - 1) / $pitch}]
set step_x [expr {double([$core dx]) / $grid_columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set limit [expr {min($step_x, $step_y) / 2}]
for {set row 0} {$row <= $grid_rows} {incr row} {
    for {set column 0} {$column <= $grid_columns} {incr column} {
        add_cluster [expr {round([$core xMin] + $column * $step_x)}] [expr {round([$core yMin] + $row * $step_y)}] $limit
    }
}
set grid_clusters [llength $::clusters]

# logic cells: all but macros, fill, taps and the spare and revision cells
set logic_names {}
set logic_x {}
set logic_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]]} continue
    if {[string match spare_* [$inst getName]] || [string match revision_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend logic_names [$inst getName]
    lappend logic_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend logic_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic_count [llength $logic_names]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set need_flops $::env(SPARE_MIN_FLOPS)
set need_gates $::env(SPARE_MIN_GATES)

set flops_near [lrepeat $logic_count 0]
set gates_near [lrepeat $logic_count 0]
proc count_cluster {cluster} {
    upvar 1 logic_x xs logic_y ys flops_near flops gates_near gates reach reach
    for {set index 0} {$index < [llength $xs]} {incr index} {
        lassign [cluster_reach $cluster [lindex $xs $index] [lindex $ys $index] $reach] flop gate
        if {$flop || $gate} {
            lset flops $index [expr {[lindex $flops $index] + $flop}]
            lset gates $index [expr {[lindex $gates $index] + $gate}]
        }
    }
}
foreach cluster $::clusters { count_cluster $cluster }

proc worst_cell {} {
    upvar 1 flops_near flops gates_near gates need_flops need_flops need_gates need_gates
    set worst 0
    set lowest inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set score [expr {min([lindex $flops $index] / double($need_flops), [lindex $gates $index] / double($need_gates))}]
        if {$score < $lowest} {
            set lowest $score
            set worst $index
        }
    }
    list $worst $lowest
}

# clusters at the worst cell until every cell has its spares in reach
while {1} {
    lassign [worst_cell] worst score
    if {$score >= 1} break
    set x [lindex $logic_x $worst]
    set y [lindex $logic_y $worst]
    set cluster [add_cluster $x $y $reach]
    if {![llength $cluster] || ![lindex [cluster_reach $cluster $x $y $reach] 0]} {
        error "spares: no free spot within reach of [lindex $logic_names $worst]"
    }
    count_cluster $cluster
}
set added_clusters [expr {[llength $::clusters] - $grid_clusters}]

global_connect

# The spare flops load the reset tree far from its buffers and past their
# fanout limit, so the tree is repaired again before legal placement.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# summary
lassign [worst_cell] worst score
set kinds [dict create flop 0]
foreach {kind master count} $gate_kinds { dict set kinds $kind 0 }
dict set kinds tie 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z0-9]+?)\d+$} [$inst getName] -> kind]} { dict incr kinds $kind }
}
lassign [utilization] design_after utilization_after
set spare_cells [tcl::mathop::+ {*}[dict values $kinds]]
set summary [format "spares: %s %d clusters (%d on the grid, %d added), %d cells (%s); worst cell %s has %d flops and %d gates within %s um; utilization %.2f%% before, %.2f%% after, design cells and macros %.2f%% before and %.2f%% after" \
    $::env(DESIGN_NAME) [llength $::clusters] $grid_clusters $added_clusters $spare_cells \
    [join [lmap {kind count} $kinds {list $kind $count}] {, }] [lindex $logic_names $worst] \
    [lindex $flops_near $worst] [lindex $gates_near $worst] $::env(SPARE_REACH) \
    $utilization_before $utilization_after $design_before $design_after]
puts $summary

set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report $summary
puts $report "cluster  x um      y um"
for {set index 0} {$index < [llength $::clusters]} {incr index} {
    lassign [lindex $::clusters $index] x0 y0 x1 y1
    puts $report [format "%03d  %9.2f %9.2f" $index [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
}
close $report

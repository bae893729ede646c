set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set name [file rootname [file tail $::env(DATABASE)]]

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set top [$block getName]

# The constraints are a copy without set_driving_cell, because the timing
# model would otherwise count the board-side driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${top}_$corner.spef
    read_spef $views/${top}_$corner.spef
} else {
    puts "views: $name is not routed, so no SPEF is written and the model rests on placement estimates"
    source $::env(SET_RC)
    estimate_parasitics -placement
}

# timing model of this corner alone
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: $views/${top}_$corner.lib from $name"

# The views without a corner come from one session only.
if {![info exists ::env(VIEW_COMMON)]} { exit }

write_abstract_lef -bloat_occupied_layers $views/$top.lef

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/$top.v
write_sdc $views/$top.sdc

# Signal pins by edge, each edge from its south or west end, then the
# supply straps from west to east.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        if {$supply} {
            # one row per strap, from the boxes that share its x range
            set straps {}
            foreach box [$bpin getBoxes] {
                dict lappend straps [list [$box xMin] [$box xMax] [[$box getTechLayer] getName]] [$box yMin] [$box yMax]
            }
            dict for {key ys} $straps {
                lassign $key west east layer
                set x [expr {($west + $east) / 2.0 / $dbu}]
                set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
                lappend rows [list 4 $x top [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
            }
            continue
        }
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMin] == [$die yMin]} {
            set edge south
            set rank $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set rank $y
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set rank $x
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set rank $y
        } else {
            error "pin [$bterm getName] does not touch an edge of the die"
        }
        lappend rows [list [lsearch {south west north east} $edge] $rank $edge \
            [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
}

set order [open $views/${top}_pins.csv w]
puts $order "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side rank edge pin direction layer x y
    puts $order [format "%s,%s,%s,%s,%.3f,%.3f" $pin $direction $edge $layer $x $y]
}
close $order
puts "views: LEF, netlist, SDC and [llength $rows] pins"

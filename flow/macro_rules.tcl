# macro rows, orientation and the north edge, from the settings' macro list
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

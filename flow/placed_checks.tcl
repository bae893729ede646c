# The flow stops at an unconstrained endpoint or a missing port delay, an
# illegal cell or macro, or a supply pin left open.
with_output_to_variable findings { check_setup -verbose }
puts $findings
if {[string match *Warning* $findings]} {
    error "the constraints leave paths unchecked"
}
check_placement -verbose

# macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { error "macro $name is not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name is outside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supply pins of the cells that repair added
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} { error "$open supply pins are not connected" }
puts "placed: [llength $macros] macros legal, every supply pin connected"

# Every port buffer stands beside its pin, so that the port's own net is a
# short stub. The flow puts each at its pin's place on the core's edge, about
# 14 um from the pin; legal placement may move it by some sites, not along
# its net. 40 um of wire is about 8 fF.
set reach 40.0
set dbu [$block getDbUnitsPerMicron]
set far {}
set buffered 0
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
                        + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} { lappend far [format "%s %.0f um" [$bterm getName] $distance] }
    incr buffered
}
if {[llength $far]} {
    error "[llength $far] of $buffered port buffers stand more than $reach um from their pins: [join [lrange $far 0 9] {, }]"
}
puts [format "placed: %d port buffers within %.0f um of their pins, the farthest %.1f um" $buffered $reach $farthest]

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

# Each port of the final layout reaches one cell of its own beside its pin,
# so that the port's own net is a short stub and a timing model's lumped pin
# capacitance stands for it. Clock pins feed their trees, test_mode is static
# and held by case analysis, and an output that a tie cell drives has no path;
# these are listed and left out. Antenna cells on a port's net are not loads.
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 40.0
set static {test_mode}

set checked 0
set far {}
set left_out {}
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} { lappend cells $inst }
    }
    if {[$net getSigType] eq "CLOCK" || $name in $static
            || ([llength $cells] == 1 && [string match sg13g2_tie* [[[lindex $cells 0] getMaster] getName]])} {
        lappend left_out $name
        continue
    }
    incr checked
    if {[llength $cells] != 1} {
        lappend far "$name reaches [llength $cells] cells"
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [[lindex $cells 0] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
                        + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
        lappend far [format "%s to %s %.0f um" $name [[lindex $cells 0] getName] $distance]
    }
}
if {!$checked} { error "port stubs: no port was checked" }
if {[llength $far]} {
    error "port stubs: [llength $far] of $checked ports do not reach one cell within $reach um: [join [lrange $far 0 9] {, }]"
}
puts [format "port stubs: %d ports each reach one cell within %.0f um, the farthest %.1f um; left out %s" \
    $checked $reach $farthest [join $left_out {, }]]

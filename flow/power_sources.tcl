# usage: tclsh power_sources.tcl FINAL.def OUTPUT.toml PITCH_UM VDD_OFFSET_UM VSS_OFFSET_UM

lassign $argv def_file toml_file pitch vdd_offset vss_offset
set offsets [dict create VDD $vdd_offset VSS $vss_offset]

set def [open $def_file]
set units 1000.0
set net ""
set in_special 0
set straps [dict create VDD {} VSS {}]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} { set units [expr {double($value)}] }
    if {[regexp {^SPECIALNETS} $line]} { set in_special 1 }
    if {[regexp {^END SPECIALNETS} $line]} break
    if {!$in_special} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    if {![dict exists $straps $net]} continue
    if {[regexp {TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)} $line \
            -> width x y0 x1 y1]} {
        if {$x1 ne "*" && $x1 != $x} continue
        dict lappend straps $net [list [expr {$x / $units}] [expr {min($y0, $y1) / $units}] [expr {max($y0, $y1) / $units}]]
    }
}
close $def

set out [open $toml_file w]
puts $out "# Written by 'make power-sources' from the final DEF: one point where each"
puts $out "# TopMetal2 strap of the chip, every $pitch um per net, crosses a TopMetal1 strap."
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    set points {}
    foreach strap [lsort -real -index 0 [dict get $straps $net]] {
        lassign $strap x y0 y1
        for {set y [dict get $offsets $net]} {$y <= $y1} {set y [expr {$y + $pitch}]} {
            if {$y >= $y0} { lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y] }
        }
    }
    if {![llength $points]} { error "no TopMetal1 strap of $net in $def_file" }
    puts $out "$net = \["
    foreach point $points { puts $out "    $point," }
    puts $out "\]"
    puts "$net: [llength [dict get $straps $net]] straps, [llength $points] feed points"
}
close $out

# Port buffers beside their pins, before the repair that follows global
# placement.
#
# The placer pulls each port buffer towards the logic that it serves, up to
# 1.1 mm from its pin, so that the chip sees the routed net from the pin to
# the buffer as the port's load, and a timing model with one lumped pin
# capacitance differs from the block on that net. Each buffer is put back at
# its pin, and the repair that follows buffers the long net behind it.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getIoType]}
    }]
    expr {[lsort $signals] eq {INPUT OUTPUT} && [string match sg13g2_buf_* [$master getName]]}
}

proc place_beside_pin {inst bterm core} {
    set master [$inst getMaster]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # no later repair may remove it and leave the pin on the long net
    $inst setDoNotTouch 1
}

set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}

# test_mode is static in every mode, and the flow's constraints hold it low,
# so it has no port buffer; the tree's roots stand at the clock pins.
set static {test_mode}

set moved 0
set unbuffered {}
set constant {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clocks || $name in $static} continue
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    # an output that a tie cell drives is constant and has no path
    if {[llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend constant $name
        continue
    }
    # an input's only load, or an output's only driver
    if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
        lappend unbuffered $name
        continue
    }
    place_beside_pin [[lindex $iterms 0] getInst] $bterm $core
    incr moved
}
if {[llength $unbuffered]} {
    error "ports without a port buffer of their own: [join $unbuffered {, }]"
}
puts "port buffers: $moved placed beside their pins; tied outputs [join $constant {, }]; static [join $static {, }]"

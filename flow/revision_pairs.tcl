proc revision_bit {name} {
    if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} $name -> bit]} { return $bit }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The floorplan stage removes the open tie cell of each pair and replaces the
# other by a copy of its own name, so the gate pins that each bit reaches and
# the cell that drives them are taken down before its repairs.
proc record_revision_loads {} {
    set block [ord::get_db_block]
    set ::revision_loads [dict create]
    set ::revision_drivers [dict create]
    foreach inst [$block getInsts] {
        set bit [revision_bit [$inst getName]]
        if {$bit eq "" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        if {![llength $loads]} continue
        if {[dict exists $::revision_loads $bit]} { error "revision bit $bit is driven by both of its tie cells" }
        dict set ::revision_loads $bit $loads
        dict set ::revision_drivers $bit [[$inst getMaster] getName]
    }
    if {[dict size $::revision_loads] != 8} {
        error "revision: [dict size $::revision_loads] of 8 bits reach a gate, synthesis has folded the others"
    }
    puts "revision: 8 bits recorded, [join [lmap {bit loads} $::revision_loads {list $bit {*}[lindex $loads 0]}] {, }]"
}

# one pair per bit, on the gate pins recorded before the repairs
proc create_revision_pairs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set high_master [$db findMaster sg13g2_tiehi]
    set low_master [$db findMaster sg13g2_tielo]

    # tie cells that the repairs left on the bits, and leftovers of the RTL pairs
    set stale {}
    foreach inst [$block getInsts] {
        if {[revision_bit [$inst getName]] ne ""} { lappend stale $inst }
    }

    dict for {bit loads} $::revision_loads {
        set net [odb::dbNet_create $block revision_$bit]
        set low [odb::dbInst_create $block $low_master revision_${bit}_low]
        set high [odb::dbInst_create $block $high_master revision_${bit}_high]
        set driver [expr {[dict get $::revision_drivers $bit] eq "sg13g2_tiehi" ? $high : $low}]

        foreach load $loads {
            lassign $load name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "revision bit $bit: the floorplan stage removed $name" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            if {$old ne "NULL"} {
                foreach other [$old getITerms] {
                    set cell [$other getInst]
                    if {[string match sg13g2_tie* [[$cell getMaster] getName]] && $cell ni $stale} {
                        lappend stale $cell
                    }
                }
            }
            $iterm connect $net
        }
        [output_iterm $driver] connect $net

        foreach inst [list $low $high] { $inst setDoNotTouch 1 }
        $net setDoNotTouch 1
    }

    # only tie cells left without a load go
    set removed 0
    foreach inst $stale {
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    puts "revision: 8 pairs created, $removed tie cells removed"
}

# Each pair is set side by side in one row next to the gate that reads its
# bit, the low cell first, and fixed there so that legal placement moves
# the gate rather than the pair.
proc place_revision_pairs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set placed {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set low [$block findInst revision_${bit}_low]
        set high [$block findInst revision_${bit}_high]
        set net [$block findNet revision_$bit]
        if {$low eq "NULL" || $high eq "NULL" || $net eq "NULL"} { error "revision bit $bit has no pair" }

        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ni [list $low $high]} { set gate [$iterm getInst]; break }
        }
        if {$gate eq "NULL"} { error "revision bit $bit reaches no gate" }

        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cells [list $low $high]
        set spot [free_sites_place [list $cells] $x $y]
        foreach inst $cells {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
        lappend placed [format "%d at %s (%.1f %.1f) by %s" $bit [lindex $spot 1] \
            [expr {double([lindex $spot 2]) / $dbu}] [expr {double([lindex $spot 3]) / $dbu}] [$gate getName]]
    }
    puts "revision: pairs placed, [join $placed {; }]"
}

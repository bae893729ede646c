# the driver of a net, or the port that feeds it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port behind a pin, through buffers, inverters and clock gates, with
# the number of inversions on the way; empty where logic stands between.
proc port_behind {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[string match *dbBTerm* $driver]} {
            return [list [$driver getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            if {[string match sg13g2_inv_* $master]} { incr inversions }
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return {}
}

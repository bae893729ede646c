foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)

# The flow leaves the cuts at a tenth of the kit's resistance, so the
# technology LEF's values are put back before the extraction, as sign-off
# does.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
    }
}
close $lef

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# extracted parasitics on a routed database, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    write_spef $spef

    # capacitance 12% up at the slow corner and down at the fast one, as
    # sign-off takes the kit's one set of extraction rules
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $::env(CORNER)]
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
        error "clock report: $spef has no capacitance unit of 1 PF"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    unset text
    read_spef $spef
    file delete $spef
    set parasitics "extracted, kit cut resistance, capacitance x$scale"
} else {
    source $::env(SET_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Each sink counts with the midpoint of its early and late arrival, which
# takes the symmetric 5% derates back out. Both clocks rise at time 0.
proc insertion {pins} {
    set delays {}
    set early {}
    set late {}
    foreach pin $pins {
        set minimum [get_property $pin arrival_min_rise]
        set maximum [get_property $pin arrival_max_rise]
        if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
            error "[get_full_name $pin] has no clock arrival"
        }
        lappend delays [expr {($minimum + $maximum) / 2}]
        lappend early $minimum
        lappend late $maximum
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set ::register_mean [expr {$mean}]
    format "%6d  %6.3f  %6.3f  %6.3f  %6.3f  %6.3f  %6.3f" [llength $pins] $low $mean $high \
        [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set lines {}
lappend lines "corner $::env(CORNER), database $::env(DATABASE)"
lappend lines "constraints $::env(CONSTRAINTS), propagated clocks, parasitics $parasitics"
lappend lines ""
lappend lines "times in ns"
lappend lines "clock    sinks       count     min    mean     max    skew   early    late"
foreach clock {clk cfg_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} { error "$clock reaches no register" }
    lappend lines [format "%-8s %-10s %s" $clock registers [insertion $flops]]
    set mean($clock) $::register_mean
    if {[llength $macros]} {
        lappend lines [format "%-8s %-10s %s" $clock memories [insertion $macros]]
    }
}

# worst paths between the clocks
lappend lines ""
lappend lines "paths between the clocks, worst slack in ns"
foreach {from to} {clk cfg_clk cfg_clk clk} {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {![llength $paths]} { error "no $delay path from $from to $to" }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    lappend lines [format "%-8s to %-8s setup %7.3f  hold %7.3f" $from $to {*}$slacks]
}

# The gap between the trees' mean register arrivals is held to the bound
# that the specification derives from the pin skew between the clocks.
set gap [expr {$mean(cfg_clk) - $mean(clk)}]
set limit $::env(CLOCK_GAP_LIMIT)
set verdict [expr {abs($gap) <= $limit ? "PASS" : "FAIL"}]
lappend lines ""
lappend lines [format "clock balance %s: cfg_clk minus clk %+.3f ns, bound %.3f ns, corner %s" \
    $verdict $gap $limit $::env(CORNER)]

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$verdict ne "PASS"} { exit 1 }

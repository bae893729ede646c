source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# worst slacks over every corner, in ns
proc figures {} {
    dict create setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc describe {figures} {
    format "setup %+.3f ns, hold %+.3f ns, slew %d, capacitance %d, fanout %d" \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
        [dict get $figures capacitance] [dict get $figures fanout]
}

# The extraction is read back as a SPEF, as the final report does.
proc extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

# routed figures
extract 5_4_eco_before
set before [figures]
puts "eco repair: routed layout, [describe $before]"
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set needed [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
    || [dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]}]

set report [open $reports/5_eco_repair.txt w]
puts $report "margins: setup $setup_margin ns, hold $hold_margin ns, over the flow's extraction"
puts $report "before: [describe $before]"

if {!$needed} {
    puts $report "no repair: every figure is inside its margin"
    puts $report "cells added 0, resized 0, moved 0, removed 0, nets rerouted 0"
    close $report
    puts "eco repair: nothing to repair"
} else {
    # cells and places before the repair
    set start {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getPlacementStatus]]
    }

    set net_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set net_pins [$net getName] [pins $net] }
    }
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set port_nets [$bterm getName] [pins $net] }
    }

    # repair
    # Slew and capacitance first, then setup and hold, each only where a figure
    # is outside its margin. The ports' own nets are kept as they are, so that
    # each stays a short stub to its port buffer.
    foreach port [dict keys $port_nets] { [[$block findBTerm $port] getNet] setDoNotTouch true }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach port [dict keys $port_nets] { [[$block findBTerm $port] getNet] setDoNotTouch false }

    # legal places
    # Every cell that the repair neither added nor resized is locked, so only
    # new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # The ports' own nets must keep their pins, since the footprint is fixed.
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![dict exists $port_nets [$bterm getName]]} continue
        if {[pins $net] ne [dict get $port_nets [$bterm getName]]} {
            error "eco repair: the net of port [$bterm getName] changed"
        }
    }

    # what changed
    set added 0
    set resized 0
    set moved 0
    set now {}
    set changed {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        set name [$inst getName]
        dict set now $name 1
        if {![dict exists $start $name]} {
            incr added
            lappend changed $inst
            continue
        }
        lassign [dict get $start $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            lappend changed $inst
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            lappend changed $inst
        }
    }
    set removed 0
    dict for {name entry} $start {
        if {![dict exists $now $name]} { incr removed }
    }

    # incremental routing of the nets that the repair changed
    # A net whose pins changed, or that reaches a new, resized or moved cell,
    # loses its wires and is routed again.
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins $net]} {
            dict set rerouted $name $net
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set open [dict size $rerouted]
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1
        incr rounds
    }
    if {![design_is_routed]} { error "eco repair: nets are left unrouted" }
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract 5_4_eco_after
    set after [figures]
    puts "eco repair: after the repair, [describe $after]"
    puts $report "after: [describe $after]"
    puts $report "cells added $added, resized $resized, moved $moved, removed $removed, nets rerouted $open"
    close $report
}

write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb

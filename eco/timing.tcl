# Setup and hold of one corner in functional mode: through the cells that
# the ECO added, on the cfg_clk to clk paths, and at release 1.2's worst
# endpoints, from sign-off's netlist and parasitics.
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER)
set design $::env(DESIGN)

proc line {args} {
    puts "eco timing $::design $::corner [join $args { }]"
}

proc worst {label kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        puts "eco timing: no $kind path for $label"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        puts "eco timing: $label slack '$slack' is not a number"
        exit 1
    }
    line $label [expr {$kind eq "max" ? "setup" : "hold"}] [format %+.3f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# whole design, and the paths between the two clocks
worst all max
worst all min
worst cross max -from [get_clocks cfg_clk] -to [get_clocks clk]
worst cross min -from [get_clocks cfg_clk] -to [get_clocks clk]

# through the new cells
if {[info exists ::env(ADDED)]} {
    set pins {}
    set file [open $::env(ADDED)]
    while {[gets $file entry] >= 0} {
        set name [string map {\\ {}} [lindex [split $entry "\t"] 0]]
        set cell [get_cells -quiet $name]
        if {![llength $cell]} {
            puts "eco timing: no cell $name in the netlist"
            exit 1
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] { lappend pins $pin }
    }
    close $file
    if {![llength $pins]} {
        puts "eco timing: no pin of a new cell"
        exit 1
    }
    worst new max -through $pins
    worst new min -through $pins
}

# the 20 worst endpoints over all path groups, by name, so that two layouts
# can be set side by side
foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 19] {
        line endpoint [expr {$kind eq "max" ? "setup" : "hold"}] [format %+.3f [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]]
    }
}

# slack at endpoints named by another layout's run
if {[info exists ::env(ENDPOINTS)]} {
    set file [open $::env(ENDPOINTS)]
    while {[gets $file entry] >= 0} {
        lassign $entry kind name
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            puts "eco timing: no pin $name"
            exit 1
        }
        set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -to $pin -group_path_count 1]
        if {![llength $paths]} {
            puts "eco timing: no path to $name"
            exit 1
        }
        line at $kind [format %+.3f [get_property [lindex $paths 0] slack]] $name
    }
    close $file
}

# Worst setup and hold slack of one mode at one corner, from sign-off's
# netlist and a set of parasitics: sign-off's own, or the copy with the
# fill's bound added (flow/fill_timing.py). The constraints are read after
# the parasitics, the clocks propagated, and the parasitics read again, as
# the views' checks time the block.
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

proc worst {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "fill timing: no $kind path"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        puts "fill timing: $kind slack '$slack' is not a number"
        exit 1
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list $slack $start $end]
}
lassign [worst max] setup setup_from setup_to
lassign [worst min] hold hold_from hold_to
puts [format "fill timing %s %s: setup %+.3f ns (%s to %s), hold %+.3f ns (%s to %s)" \
    $::env(MODE) $::env(CORNER) $setup $setup_from $setup_to $hold $hold_from $hold_to]

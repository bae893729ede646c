# The worst setup path into every register, macro and output port of a
# routed database at one corner, for flow/path_classes.py to group by class.
# It reads sign-off's parasitics of the corner and the functional
# constraints as sign-off does: parasitics first, so that each port budget
# counts from the mean clock arrival, and again after the constraints.
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
if {![file exists $::env(PATHS_SPEF)]} {
    error "path classes: no parasitics at $::env(PATHS_SPEF)"
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set paths [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) \
               -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK_MAX)]
if {[llength $paths] == 0} {
    error "path classes: no path within $::env(PATHS_SLACK_MAX) ns"
}
set out [open $::env(PATHS_LIST) w]
puts $out "# worst setup path into each endpoint within $::env(PATHS_SLACK_MAX) ns, corner $::env(CORNER)"
puts $out "# database $::env(DATABASE)"
puts $out "# parasitics $::env(PATHS_SPEF)"
puts $out "# constraints $::env(CONSTRAINTS)"
foreach path $paths {
    puts $out [format "%.3f %s -> %s" [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
}
close $out
puts "path classes: [llength $paths] endpoints written to $::env(PATHS_LIST)"
puts "worst setup slack [format %.3f [sta::worst_slack_cmd max]] ns"

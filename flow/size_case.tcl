foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
if {![file exists $::env(SIZE_CASE_SPEF)]} {
    error "size case: no parasitics at $::env(SIZE_CASE_SPEF)"
}

# Parasitics are read before and after the constraints, as sign-off reads
# them, so that each port budget counts from the mean clock arrival.
read_spef $::env(SIZE_CASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SIZE_CASE_SPEF)

set hop $::env(SIZE_CASE_HOP)
set limits [list $hop [expr {2 * $hop}]]

# The unit of a register is its instance path up to the first name that is
# not an instance, where a lane's generate block counts as part of its lane.
# Spare flops are left out, as they hold no function until a fix takes them.
proc unit_of {name} {
    set parts [lrange [split $name .] 0 end-1]
    set unit {}
    foreach part $parts next [lrange $parts 1 end] {
        if {![regexp {^u_\w+$} $part] && !([regexp {^gen_lane\[\d+\]$} $part] && $next eq "u_lane")} break
        lappend unit $part
    }
    if {![llength $unit]} { return top }
    return [join $unit .]
}

set counts {}
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    set data {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { set data $pin }
    }
    if {$data eq ""} continue

    set slack [get_property $data slack_max]
    set unit [unit_of $name]
    if {![dict exists $counts $unit]} { dict set counts $unit [list 0 0 0 inf] }
    lassign [dict get $counts $unit] total short_one short_two worst
    incr total
    if {$slack < [lindex $limits 0]} { incr short_one }
    if {$slack < [lindex $limits 1]} { incr short_two }
    if {$slack < $worst} { set worst $slack }
    dict set counts $unit [list $total $short_one $short_two $worst]
    incr registers
}
if {$registers == 0} { error "size case: no register with a data pin in $::env(DATABASE)" }

# table, units sorted by name, flagged where over half lack one hop
set width [tcl::mathfunc::max {*}[lmap unit [dict keys $counts] { string length $unit }] 4]
set lines {}
lappend lines [format "%-*s %9s %14s %14s %10s  %s" $width unit registers \
    "< [format %.1f [lindex $limits 0]] ns" "< [format %.1f [lindex $limits 1]] ns" "worst ns" "over half short"]
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] total short_one short_two worst
    set flag [expr {2 * $short_one > $total ? "yes" : "no"}]
    lappend lines [format "%-*s %9d %8d %4.0f%% %8d %4.0f%% %10.3f  %s" $width $unit $total \
        $short_one [expr {100.0 * $short_one / $total}] $short_two [expr {100.0 * $short_two / $total}] $worst $flag]
}
set text "setup slack of each register's D pin, corner $::env(CORNER), core period $::env(CORE_PERIOD) ns\n"
append text "database $::env(DATABASE)\nparasitics $::env(SIZE_CASE_SPEF)\n"
append text [join $lines \n]\n
append text "$registers registers, worst setup slack [format %.3f [sta::worst_slack -max]] ns\n"
set out [open $::env(SIZE_CASE_TABLE) w]
puts -nonewline $out $text
close $out
puts -nonewline $text

set corner $::env(CORNER)
set findings 0

proc finding {text} {
    global corner findings
    puts "liberty $corner: $text"
    incr findings
}

proc finish {} {
    global corner findings
    if {$findings} {
        puts "LIBERTY FAIL $corner: $findings findings"
        exit 1
    }
    puts "LIBERTY PASS $corner"
    exit 0
}

proc slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return INF }
    return $value
}

# The block is timed as sign-off times it: the final netlist with the
# parasitics that sign-off extracted, the functional constraints read after
# the parasitics, propagated clocks, and the parasitics read again. Each port
# budget is then written out for the wrapper with its reference register's
# clock arrival folded in. The timer takes that arrival late for a maximum
# delay and early for a minimum one, on inputs and outputs alike.
if {[info exists ::env(NETLIST)]} {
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

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set figures [open $::env(FIGURES) w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        puts $figures [list $name [get_property $port direction] [slack $port max] [slack $port min]]
    }
    close $figures

    set resolved [file rootname $::env(OUTSIDE)].block.sdc
    write_sdc -digits 6 $resolved
    set in [open $resolved]
    set out [open $::env(OUTSIDE) w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        regexp {^(\S+)} $line -> command
        switch -- $command {
            current_design - set_propagated_clock - set_timing_derate {
                continue
            }
            create_clock - set_clock_uncertainty - set_case_analysis - set_driving_cell - set_load {
                puts $out $line
            }
            set_input_delay - set_output_delay {
                set rest $line
                set ok [regsub {^\S+ (-?[0-9.]+) } $rest {} rest]
                set value [lindex [regexp -inline {^\S+ (-?[0-9.]+) } $line] 1]
                incr ok [regsub { ?-clock \[get_clocks \{(\S+)\}\]} $rest {} rest]
                set clock [lindex [regexp -inline {\-clock \[get_clocks \{(\S+)\}\]} $line] 1]
                incr ok [regsub { ?-(min|max)} $rest {} rest]
                set side [lindex [regexp -inline { -(min|max)} $line] 1]
                incr ok [regsub { ?-reference_pin \[get_pins \{(\S+)\}\]} $rest {} rest]
                set reference [lindex [regexp -inline {\-reference_pin \[get_pins \{(\S+)\}\]} $line] 1]
                incr ok [regsub { ?\[get_ports \{(\S+)\}\]$} $rest {} rest]
                set port [lindex [regexp -inline {\[get_ports \{(\S+)\}\]$} $line] 1]
                regsub { ?-add_delay} $rest {} rest
                if {$ok != 5 || [string trim $rest] ne ""} {
                    error "check_liberty: cannot read '$line' of $resolved"
                }
                set pin [get_pins $reference]
                set early [get_property $pin arrival_min_rise]
                set late [get_property $pin arrival_max_rise]
                set arrival [expr {$side eq "max" ? $late : $early}]
                if {$command eq "set_input_delay"} {
                    set value [expr {$value + $arrival}]
                } else {
                    set value [expr {$value - $arrival}]
                }
                puts $out [format "%s %.6f -clock %s -%s -add_delay \[get_ports {%s}\]" $command $value $clock $side $port]
            }
            default {
                error "check_liberty: cannot read '$line' of $resolved"
            }
        }
    }
    close $in
    close $out
    puts "liberty $corner: block figures of [llength [concat [all_inputs] [all_outputs]]] ports in $::env(FIGURES)"
    exit 0
}

# model in a wrapper
read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(MODEL)
set cell [lindex [get_lib_cells */$::env(TOP)] 0]
if {$cell eq ""} {
    error "check_liberty: $::env(MODEL) has no cell $::env(TOP)"
}
set declarations {}
set connections {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} continue
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} { lappend bits [get_name [$members next]] }
        $members finish
        regexp {\[(\d+)\]$} [lindex $bits 0] -> first
        regexp {\[(\d+)\]$} [lindex $bits end] -> last
        set range "\[$first:$last\] "
    }
    set name [get_name $pin]
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module $::env(TOP)_wrapper ([join [lmap line $declarations {string trimright [lindex $line end] ";"}] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $::env(TOP) u_block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design $::env(TOP)_wrapper

# The wrapper's clocks are propagated, as at the chip. With ideal clocks the
# timer would move every check of the model by its clock tree delay.
read_sdc $::env(OUTSIDE)
set_propagated_clock [all_clocks]

# comparison
set block {}
set figures [open $::env(FIGURES)]
while {[gets $figures line] >= 0} {
    lassign $line name direction setup hold
    dict set block $name [list $direction $setup $hold]
}
close $figures

# Sign-off lists each endpoint with the start of its worst path, so an output
# must match exactly and an input can only be at or below that figure.
set signoff {}
set report [open $::env(SIGNOFF_TIMING)]
while {[gets $report line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side - - value end start
    foreach pin [list $end $start] role {end start} {
        if {[string first / $pin] >= 0} continue
        set key [list $pin $side]
        if {![dict exists $signoff $key] || $value < [lindex [dict get $signoff $key] 0]} {
            dict set signoff $key [list $value $role]
        }
    }
}
close $report
if {![dict size $signoff]} {
    finding "no port slack in $::env(SIGNOFF_TIMING)"
}

set tolerance $::env(TOLERANCE)
set rows {}
set compared {max 0 min 0}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $block $name]} continue
    lassign [dict get $block $name] direction setup hold
    foreach side {max min} check {setup hold} figure [list $setup $hold] {
        set model [slack $port $side]
        if {[dict exists $signoff [list $name $side]]} {
            lassign [dict get $signoff [list $name $side]] reference role
            if {$figure eq "INF"} {
                finding "$check $name: the block session has no path, sign-off $reference"
            } elseif {$role eq "end" && abs($figure - $reference) > $tolerance} {
                finding "$check $name: block session [format %.4f $figure], sign-off $reference"
            } elseif {$role eq "start" && $figure > $reference + $tolerance} {
                finding "$check $name: block session [format %.4f $figure] above sign-off's $reference"
            }
        }
        if {$figure eq "INF" && $model eq "INF"} continue
        if {$model eq "INF"} {
            finding "$check $name: the model has no arc, block [format %.4f $figure]"
            continue
        }
        if {$figure eq "INF"} {
            puts "liberty $corner: $check $name: model [format %.4f $model], no path in the block"
            continue
        }
        set difference [expr {$model - $figure}]
        lappend rows [list $name $check $model $figure $difference]
        dict incr compared $side
        if {$difference > $tolerance} {
            finding [format "%s %s: model %.4f, block %.4f, optimistic by %.4f ns" $check $name $model $figure $difference]
        }
    }
}

set table [open $::env(COMPARISON) w]
puts $table [format "%-20s %-5s %9s %9s %9s" port check model block model-block]
foreach row [lsort -index 0 $rows] {
    puts $table [format "%-20s %-5s %9.4f %9.4f %9.4f" {*}$row]
}
close $table

foreach check {setup hold} side {max min} {
    set sorted [lsort -real -index 4 [lmap row $rows {expr {[lindex $row 1] eq $check ? $row : [continue]}}]]
    if {![llength $sorted]} {
        finding "no $check figure compared"
        continue
    }
    lassign [lindex $sorted 0] low_port - - - low
    lassign [lindex $sorted end] high_port - - - high
    puts [format "liberty %s: %s on %d ports, model minus block from %+.4f (%s) to %+.4f (%s) ns" \
        $corner $check [dict get $compared $side] $low $low_port $high $high_port]
}
finish

set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set name [file rootname [file tail $::env(DATABASE)]]

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set top [$block getName]
set tech [ord::get_db_tech]

# The parasitics are sign-off's own extraction of this corner, so that the
# models and the SPEF view time the block as sign-off timed it. A second
# extraction here read short nets about 8% higher than sign-off's (record
# Hand-off views).
set spef $views/${top}_$corner.spef
if {![file exists $::env(SIGNOFF_SPEF)]} {
    error "views: no sign-off parasitics at $::env(SIGNOFF_SPEF)"
}
file copy -force $::env(SIGNOFF_SPEF) $spef
read_spef $spef

# The constraints are read after the parasitics, so that each port budget's
# reference register is the one nearest the mean arrival with the wires. They
# are a copy without set_driving_cell, so that no arc of the model holds the
# board-side driver. The SPEF is read again because a load set after it is
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $spef

# a constraint file with the files it sources in place, the helper aside
proc inline_constraints {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> part]} {
            append text [inline_constraints [file join [file dirname $path] $part]]
        } elseif {[regexp {^\s*source\s+(\S+)} $line -> helper]} {
            if {[file tail $helper] ne "sdc.tcl"} { error "views: $path sources $helper" }
        } else {
            append text $line \n
        }
    }
    return $text
}

# timing model of this corner alone
set model $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.raw

# The model writer leaves the on-chip variation out of the clock-to-output
# arcs: their early and late tables come out equal, with or without
# set_timing_derate. Every delay on those paths carries the same derate, so
# the early tables (those with an sdf_cond) are scaled by the early derate
# and the others by the late one.
set derates {}
foreach line [split [inline_constraints $::env(CONSTRAINTS)] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
        dict set derates $side $kind $value
    }
}
foreach side {early late} {
    if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
            || [dict get $derates $side cell] != [dict get $derates $side net]} {
        error "views: the $side derates of $::env(CONSTRAINTS) are not one factor for cells and nets"
    }
}
set in [open $model.raw]
set out [open $model w]
set arc ""
set early 0
set scale ""
set scaled 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set arc ""
        set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> arc]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {$arc in {rising_edge falling_edge combinational} && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set scale [dict get $derates [expr {$early ? "early" : "late"}] cell]
        incr scaled
    } elseif {$scale ne "" && [regexp {^\s*\}} $line]} {
        set scale ""
    } elseif {$scale ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap number [split $numbers ,] { format %.5f [expr {$number * $scale}] }] ,]$tail
    }
    puts $out $line
}
close $in
close $out
file delete $model.raw
puts "views: $model from $name, $scaled clock-to-output tables scaled by the derates"

# The views without a corner come from one session only.
if {![info exists ::env(VIEW_COMMON)]} { exit }

# The abstract keeps its obstructions on the signal layers alone, and the
# supply straps stand as pins. Between the straps their layer holds the
# block's fill, so it is obstructed there, from strap to strap over the
# whole height. Every layer above the straps is left free for the chip.
set abstract $views/$top.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set signal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
        lappend signal_layers [$layer getName]
    }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strap_layers {}
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set strap_layers [[$box getTechLayer] getName] 1
            lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
if {[dict size $strap_layers] != 1} {
    error "views: the supply pins are on [dict keys $strap_layers], not on one layer"
}
set strap_layer [lindex [dict keys $strap_layers] 0]
# the straps' x ranges, merged; each range must hold a box over the full
# height (a strap's pin also has short boxes at its ends)
set ranges {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span west east south north
    set full [expr {$south == [$die yMin] && $north == [$die yMax]}]
    if {[llength $ranges] && $west <= [lindex $ranges end 1]} {
        lset ranges end 1 [expr {max([lindex $ranges end 1], $east)}]
        lset ranges end 2 [expr {[lindex $ranges end 2] || $full}]
    } else {
        lappend ranges [list $west $east $full]
    }
}
foreach range $ranges {
    if {![lindex $range 2]} {
        error "views: the $strap_layer strap at x [expr {[lindex $range 0] / double($dbu)}] um does not span the outline's height"
    }
}
set gaps {}
set from [$die xMin]
foreach range $ranges {
    lassign $range west east full
    if {$west > $from} { lappend gaps [list $from $west] }
    set from $east
}
if {$from < [$die xMax]} { lappend gaps [list $from [$die xMax]] }
set strap_obstruction [list "    LAYER $strap_layer ;"]
foreach gap $gaps {
    lassign $gap west east
    lappend strap_obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [expr {($west - [$die xMin]) / double($dbu)}] 0.0 \
        [expr {($east - [$die xMin]) / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

set in [open $abstract]
set out [open $views/$top.lef w]
set section ""
set keep 1
set obstructed 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set keep 1
        puts $out [join $strap_obstruction \n]
        set obstructed 1
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $signal_layers}]
    }
    if {$keep} {
        puts $out $line
    }
}
close $in
close $out
if {!$obstructed} { error "views: the abstract has no OBS section" }
file delete $abstract

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/$top.v

# The chip's SDC is the functional constraints in one file, at the core
# period that the views are written for. Each port budget names the register
# that this session finds nearest the mean arrival of its clock, in place of
# the helper that finds it.
set text [inline_constraints $::env(CHIP_CONSTRAINTS)]
set text [string map [list {$::env(CORE_PERIOD)} $::env(CORE_PERIOD)] $text]
foreach clock [regexp -all -inline {\[at_mean_arrival \S+\]} $text] {
    regexp {\[at_mean_arrival (\S+)\]} $clock -> clock_name
    set words [at_mean_arrival $clock_name]
    if {[lsearch $words -reference_pin] < 0} { error "views: no reference register for $clock_name" }
    set pin [get_full_name [lindex $words [lsearch $words -reference_pin]+1]]
    set text [string map [list $clock "\[list -clock $clock_name -reference_pin \[get_pins {$pin}\]\]"] $text]
}
set sdc [open $views/$top.sdc w]
puts -nonewline $sdc $text
close $sdc

# Signal pins by edge, each edge from its south or west end, then the
# supply straps from west to east.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        if {$supply} {
            # one row per strap, from the boxes that share its x range
            set straps {}
            foreach box [$bpin getBoxes] {
                dict lappend straps [list [$box xMin] [$box xMax] [[$box getTechLayer] getName]] [$box yMin] [$box yMax]
            }
            dict for {key ys} $straps {
                lassign $key west east layer
                set x [expr {($west + $east) / 2.0 / $dbu}]
                set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
                lappend rows [list 4 $x top [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
            }
            continue
        }
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMin] == [$die yMin]} {
            set edge south
            set rank $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set rank $y
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set rank $x
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set rank $y
        } else {
            error "pin [$bterm getName] does not touch an edge of the die"
        }
        lappend rows [list [lsearch {south west north east} $edge] $rank $edge \
            [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
}

set order [open $views/${top}_pins.csv w]
puts $order "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side rank edge pin direction layer x y
    puts $order [format "%s,%s,%s,%s,%.3f,%.3f" $pin $direction $edge $layer $x $y]
}
close $order
puts "views: LEF, netlist, SDC and [llength $rows] pins"

source [file join [file dirname [info script]] spare_lists.tcl]

# corners as the flow reads them, power at the first
set corners $::env(LIBERTY_CORNERS)
define_corners {*}[dict keys $corners]
dict for {corner files} $corners {
    foreach liberty $files {
        read_liberty -corner $corner $liberty
    }
}
read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS)

# The platform's setRC.tcl is not sourced. The database already holds its
# values, and once it has run the solver takes them for every layer and
# ignores the kit's values set below.
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set folder $::env(IR_DIR)
set supplies [dict create VDD $::env(SUPPLY_VOLTAGE) VSS 0.0]
dict for {net volts} $supplies {
    set_pdnsim_net_voltage -net $net -voltage $volts
}

# feed points where the chip's TopMetal2 straps cross the block's straps
set points [dict create]
set net ""
set toml [open $::env(POWER_SOURCES)]
while {[gets $toml line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\.sources\]$} $line]} continue
    if {[regexp {^(\w+) = \[$} $line -> net]} continue
    if {[regexp {^\]$} $line]} {
        set net ""
        continue
    }
    if {$net ne "" && [regexp {^\s*\["(\w+)", (-?[\d.]+), (-?[\d.]+)\],?$} $line -> layer x y]} {
        dict lappend points $net [list $layer $x $y]
        continue
    }
    error "$::env(POWER_SOURCES): no feed point in line '$line'"
}
close $toml

# One source per point, as wide as the strap under it. A point on no strap
# of its net means that the file was written from another layout.
dict for {net volts} $supplies {
    if {![dict exists $points $net]} { error "$::env(POWER_SOURCES) has no feed point of $net" }
    set layers [lsort -unique [lmap point [dict get $points $net] { lindex $point 0 }]]
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name in $layers} { lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set sources [open $folder/$net.vsrc w]
    foreach point [dict get $points $net] {
        lassign $point layer x y
        set size 0
        foreach strap $straps {
            lassign $strap name x0 y0 x1 y1
            if {$name eq $layer && $x0 <= $x * $units && $x * $units <= $x1 && $y0 <= $y * $units && $y * $units <= $y1} {
                set size [expr {min($x1 - $x0, $y1 - $y0) / double($units)}]
                break
            }
        }
        if {!$size} { error "feed point ($x, $y) of $net lies on no $layer shape of $net" }
        puts $sources "$x, $y, $size, $volts"
    }
    close $sources
    puts "$net: [llength [dict get $points $net]] feed points"
}

# layer resistances, as the database holds them and as the kit's LEF gives them
set resistance(database) {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend resistance(database) [$layer getName] [$layer getResistance] }
}
set resistance(kit) {}
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        continue
    }
    if {$layer ne "" && [regexp {^\s*RESISTANCE (?:RPERSQ )?([\d.eE+-]+) ;} $line -> ohms]} {
        lappend resistance(kit) $layer $ohms
    }
}
close $lef
foreach {name ohms} $resistance(database) {
    if {![dict exists $resistance(kit) $name]} { error "$::env(TECH_LEF) gives no resistance of $name" }
}

proc use_resistance {kind} {
    foreach {name ohms} $::resistance($kind) {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}

# Each run is solved for both nets, and the worst node is taken from the
# voltage file: the lowest voltage on VDD and the highest on VSS.
set rows {}
proc analyze {run label feed power} {
    foreach net {VDD VSS} {
        set volts [dict get $::supplies $net]
        set file $::folder/run$run.$net.csv
        if {$feed eq "pins"} {
            analyze_power_grid -net $net -voltage_file $file
        } else {
            analyze_power_grid -net $net -vsrc $::folder/$net.vsrc -voltage_file $file
        }
        set csv [open $file]
        gets $csv
        set worst -1.0
        set memory 0.0
        while {[gets $csv line] >= 0} {
            lassign [split $line ,] inst pin layer x y voltage
            if {![string is double -strict $voltage]} { error "$file: no voltage in line '$line'" }
            set drop [expr {abs($volts - $voltage)}]
            if {$drop > $worst} {
                set worst $drop
                set node [list $inst $x $y]
            }
            if {$inst in $::memories} { set memory [expr {max($memory, $drop)}] }
        }
        close $csv
        if {$worst < 0} { error "$file holds no node of $net" }
        lassign $node inst x y
        set percent [expr {100 * $worst / [dict get $::supplies VDD]}]
        lappend ::rows [list $run [format "%-3s %-36s %-3s %7.1f %8.3f %6.3f %8.3f  %s (%.1f, %.1f)" \
            $run $label $net [expr {$power * 1e3}] [expr {$worst * 1e3}] $percent [expr {$memory * 1e3}] $inst $x $y]]
    }
}

# vectorless power at the first corner, as in the final report
set vectorless [lindex [sta::design_power [sta::cmd_scene]] 3]
analyze 1 "flow: vectorless, pins, database" pins $vectorless
analyze 2 "vectorless, feed points, database" points $vectorless
use_resistance kit
analyze 6 "vectorless, feed points, kit" points $vectorless
use_resistance database

# the workload's power of every instance, from sign-off's power table
set table [open $::env(POWER_TABLE)]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(POWER_TABLE) does not start with the header of a power table"
}
set workload 0.0
set count 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    lassign $fields name master
    set watts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} { error "$::env(POWER_TABLE): no power in line '$line'" }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "$::env(POWER_TABLE): no $master $name in the database" }
    set_pdnsim_inst_power -inst $name -power $watts
    set workload [expr {$workload + $watts}]
    incr count
}
close $table
if {$count != [llength [$block getInsts]]} {
    error "$::env(POWER_TABLE) has $count instances, the database [llength [$block getInsts]]"
}

analyze 3 "workload, pins, database" pins $workload
analyze 4 "workload, feed points, database" points $workload
use_resistance kit
analyze 5 "workload, feed points, kit" points $workload

set report [open $folder/ir_compare.txt w]
puts $report "database $::env(DATABASE)"
puts $report [format "power %.1f mW vectorless at corner %s, %.1f mW of the workload in %d instances" \
    [expr {$vectorless * 1e3}] [lindex [dict keys $corners] 0] [expr {$workload * 1e3}] $count]
puts $report "drop in mV and in % of [dict get $supplies VDD] V, memory the worst drop at the pins of a memory"
puts $report ""
puts $report "run power, feed, resistance                  net      mW       mV      %   memory  worst node (um)"
foreach row [lsort -index 0 -integer $rows] {
    puts $report [lindex $row 1]
}
puts $report ""
puts $report "layer      database     kit (ohm per square or per cut)"
foreach {name ohms} $resistance(database) {
    puts $report [format "%-10s %8.4f %8.4f" $name $ohms [dict get $resistance(kit) $name]]
}
close $report

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb 6_final.sdc
source $::env(ECO_PATCH)
source $::env(ECO_SCRIPTS)/../flow/scan_cells.tcl
source $::env(ECO_SCRIPTS)/../flow/trace.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
set results $::env(RESULTS_DIR)

# each step's database, with its wall time
set began [clock milliseconds]
proc save {step} {
    write_db $::results/eco_$step.odb
    set now [clock milliseconds]
    puts [format "eco: step %s took %.1f s" $step [expr {($now - $::began) / 1000.0}]]
    set ::began $now
}

# Every edit below is seen by the global router, which routes the nets that
# it touched when the session closes.
global_route -start_incremental

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
}

# the pins on each port's own net, which the ECO must leave as they are,
# since the block's abstract and its pin order do not change
proc port_loads {} {
    set loads {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set loads [$bterm getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $loads
}
set start_ports [port_loads]

# lookups
proc odb_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "eco_[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc is_antenna {iterm} {
    string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_antenna $iterm]} continue
        lappend result $iterm
    }
    return $result
}

# an input port's net, or the output of the buffer that stands at its pin
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set sinks [loads $net]
    if {[llength $sinks] == 1} {
        set inst [[lindex $sinks 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [output_net $inst X] }
    }
    return $net
}

# the net that drives a register's reset ahead of the reset's buffers
proc reset_net {name} {
    set net [[[find_inst $name] findITerm RESET_B] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        register { return [output_net [find_inst $name] $pin] }
        port { return [port_net $name] }
        reset { return [reset_net $name] }
    }
    error "eco: unknown reference $reference"
}

set added {}
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc create_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: could not create $name" }
    lappend ::added $inst
    return $inst
}

# registers
# The new registers are scan flops from the start. Reset, scan enable and
# clock come from a register of the same block for now, and from the nearest
# nets with room once the cells have places.
set reference [find_inst [lindex $eco_changed_registers 0]]
foreach entry $eco_added_registers {
    lassign $entry name master
    set inst [create_cell $name [dict get $::scan_twins $master]]
    foreach pin {RESET_B SCE CLK} {
        [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet]
    }
    touch [output_net $inst Q]
}

foreach entry $eco_register_cells {
    create_cell {*}$entry
}

foreach entry $eco_register_connections {
    lassign $entry name pin reference
    set net [resolve $reference]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}

# the changed registers take their new next state
set orphans {}
foreach entry $eco_register_targets {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend orphans [[$iterm getNet] getName]
        $iterm disconnect
    }
    set net [resolve $reference]
    $iterm connect $net
    touch $net
}

# floor selection in each lane
# The true value of each floor bit: a register that resets to 1 holds its
# complement, so one inverter serves both lanes.
set floor_bits {}
for {set bit 0} {$bit < 18} {incr bit} {
    set name [lindex [lsearch -inline -glob -index 0 $eco_added_registers "u_regs.var_floor\\\[$bit\\\]*"] 0]
    if {$name eq ""} { error "eco: no register for floor bit $bit" }
    set q [output_net [find_inst $name] Q]
    if {[string match {*_DFFE_PP1P_} $name]} {
        set inverter [create_cell "eco_var_floor_true_$bit" sg13g2_inv_1]
        [$inverter findITerm A] connect $q
        set q [new_net "eco_var_floor_$bit"]
        [$inverter findITerm Y] connect $q
        touch $q
    }
    lappend floor_bits $q
}

# The selection takes the loads of the stage-8 variance registers in the
# noise unit, which feed only stage 9 of the reciprocal. The write-back
# register and the scan path stay on the register.
proc stage9_only {iterm} {
    set stack [list $iterm]
    set seen {}
    while {[llength $stack]} {
        set stack [lassign $stack pin]
        set inst [$pin getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            if {![string match {*u_noise.s9_*} [$inst getName]]} { return 0 }
            if {[[$pin getMTerm] getName] ne "D"} { return 0 }
            continue
        }
        if {[[$inst getMaster] isBlock] || [string match *lgcp* $master]} { return 0 }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend stack {*}[loads [$output getNet]]
        }
    }
    return 1
}

# A buffer that also feeds the write-back register keeps it, and gives up
# its stage-9 loads.
proc split_loads {net selected} {
    set moved 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} continue
        if {[string match sg13g2_buf_* $master]} {
            touch [output_net $inst X]
            incr moved [split_loads [output_net $inst X] $selected]
            continue
        }
        if {![stage9_only $iterm]} {
            error "eco: [$inst getName] on [$net getName] reaches more than stage 9"
        }
        $iterm disconnect
        $iterm connect $selected
        incr moved
    }
    return $moved
}

set moved 0
for {set lane 0} {$lane < 2} {incr lane} {
    set prefix "gen_lane\[$lane\].u_lane.u_noise.u_floor."
    set variance {}
    for {set bit 0} {$bit < 18} {incr bit} {
        set register [find_inst "gen_lane\[$lane\].u_lane.s8_state\[[expr {28 + $bit}]\]\$_DFF_PP0_"]
        lappend variance [output_net $register Q]
    }
    set selected {}
    for {set bit 0} {$bit < 18} {incr bit} {
        lappend selected [new_net "eco_lane${lane}_floored_$bit"]
    }
    set cells {}
    foreach entry $eco_floor_cells {
        lassign $entry name master
        set cell [create_cell "$prefix$name" $master]
        dict set cells $name $cell
    }

    # the old loads move to the selection's outputs first, so that the
    # selection's own inputs stay on the registers
    for {set bit 0} {$bit < 18} {incr bit} {
        set net [lindex $variance $bit]
        incr moved [split_loads $net [lindex $selected $bit]]
        touch $net
        touch [lindex $selected $bit]
    }

    foreach entry $eco_floor_connections {
        lassign $entry name pin reference
        lassign $reference kind port bit
        if {$kind ne "port"} {
            set net [new_net "eco_lane${lane}_$port"]
        } elseif {$port eq "variance"} {
            set net [lindex $variance $bit]
        } elseif {$port eq "floor"} {
            set net [lindex $floor_bits $bit]
        } else {
            set net [lindex $selected $bit]
        }
        [[dict get $cells $name] findITerm $pin] connect $net
        touch $net
    }
}
puts "eco: $moved loads of the stage-8 variance moved to the floor selection"

# gates left driving nothing
set removed {}
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        if {[is_antenna $iterm]} {
            lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master] || [$driver getMaster] eq "NULL" || [[$driver getMaster] isBlock]} {
            continue
        }
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                if {[llength [loads [$iterm getNet]]]} { set busy 1 }
            }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend orphans [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend removed [list [$driver getName] $master]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

set file [open $out/swept.txt w]
foreach entry $removed { puts $file [join $entry "\t"] }
close $file
save 1_netlist

# first places
# The frozen cells are locked, and the placer spreads the new cells among
# them for short wires. Fillers go first and come back at the end.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set is_added {}
foreach inst $added { dict set is_added $inst 1 }
set held {}
set is_held {}
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set is_held $inst 1
    }
}
global_placement -incremental -density $::env(PLACE_DENSITY)

# The floor registers move to the middle of the selections that they feed in
# both lanes, since the cfg_clk to clk path through the selection has the
# least slack, and the placer then places the write and read-back logic
# around them.
set floor_registers {}
for {set bit 0} {$bit < 18} {incr bit} {
    set net [lindex $floor_bits $bit]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [loads $net] {
        if {![string match *u_floor.* [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "eco: floor bit $bit reaches no selection" }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $driver setLocation $x $y
            $driver setPlacementStatus LOCKED
            lappend floor_registers $driver
            if {[string match eco_var_floor_true_* [$driver getName]]} {
                set register [[lindex [[[$driver findITerm A] getNet] getITerms] 0] getInst]
                foreach other [[[$driver findITerm A] getNet] getITerms] {
                    if {[$other isOutputSignal]} { set register [$other getInst] }
                }
                $register setLocation $x $y
                $register setPlacementStatus LOCKED
                lappend floor_registers $register
            }
        }
    }
}
global_placement -incremental -density $::env(PLACE_DENSITY)
foreach inst $floor_registers { $inst setPlacementStatus PLACED }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set flops [lmap entry $eco_added_registers { find_inst [lindex $entry 0] }]

# scan chain of cfg_clk
# The new registers join the configuration clock's chain after the member
# nearest to them, in a walk from nearest to nearest.
set chains {}
set order {}
set report [open $::env(ECO_SCAN_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+)$} $line -> chain clock length]} {
        lappend order $chain
        dict set chains $chain clock $clock
        dict set chains $chain members {}
    } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
        dict with chains $chain { lappend members $member }
    }
}
close $report
set target ""
dict for {chain entry} $chains {
    if {[dict get $entry clock] eq "cfg_clk"} { set target $chain }
}
if {$target eq ""} { error "eco: no chain on cfg_clk" }
set members [dict get $chains $target members]

set sum_x 0.0
set sum_y 0.0
foreach flop $flops {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
set best ""
for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set member [$block findInst [lindex $members $index]]
    set gap [distance [centre $member] $middle]
    if {$best eq "" || $gap < $best} {
        set best $gap
        set after $index
    }
}
set previous [$block findInst [lindex $members $after]]
set next [$block findInst [lindex $members [expr {$after + 1}]]]

set walk {}
set left $flops
set here [centre $previous]
while {[llength $left]} {
    set nearest ""
    set best ""
    foreach flop $left {
        set gap [distance [centre $flop] $here]
        if {$nearest eq "" || $gap < $best} {
            set best $gap
            set nearest $flop
        }
    }
    lappend walk $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [centre $nearest]
}

set source [output_net $previous Q]
foreach flop $walk {
    [$flop findITerm SCD] connect $source
    touch $source
    set source [output_net $flop Q]
}
set scd [$next findITerm SCD]
$scd disconnect
$scd connect $source
touch $source

set members [concat [lrange $members 0 $after] [lmap flop $walk { $flop getName }] [lrange $members [expr {$after + 1}] end]]
dict set chains $target members $members
set report [open $out/scan_chains.txt w]
foreach chain $order {
    set list [dict get $chains $chain members]
    puts $report "chain $chain clock [dict get $chains $chain clock] flops [llength $list]"
    foreach member $list { puts $report "  $member" }
}
close $report
puts "eco: chain $target takes [llength $walk] registers after [$previous getName], now [llength $members] long"

# reset and scan enable
# Each new register takes the nearest net of its kind that drives fewer than
# eight pins, the fanout limit of the cells.
proc attach {flop pin candidates} {
    set best ""
    set choice ""
    foreach net $candidates {
        if {[llength [loads $net]] >= 8} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set gap [distance [centre $driver] [centre $flop]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set choice $net
        }
    }
    if {$choice eq ""} { error "eco: no $pin net with room for [$flop getName]" }
    set iterm [$flop findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $choice
    touch $choice
}

set reset_nets {}
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $flops} continue
    if {[lindex [port_behind [$inst findITerm CLK]] 0] ne "cfg_clk"} continue
    dict set reset_nets [[$inst findITerm RESET_B] getNet] 1
    dict set enable_nets [[$inst findITerm SCE] getNet] 1
}
foreach flop $walk {
    attach $flop RESET_B [dict keys $reset_nets]
    attach $flop SCE [dict keys $enable_nets]
}

# clock
# Groups of six registers along the chain's walk each get a leaf buffer like
# those of the tree. The leaves hang one level above the old ones, on the
# nearest net with room that drives the old leaves' branch buffers: the
# floor registers launch the cfg_clk to clk path of least slack, so their
# clock comes one buffer earlier. Their own inputs are AXI writes of 20 ns,
# and an earlier clock only widens their hold.
set leaf_masters {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $flops} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![string match *cfg_clk* [$leaf getName]]} continue
    set driver ""
    foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    dict incr leaf_masters [[$driver getMaster] getName]
    dict set branches [[$driver findITerm A] getNet] 1
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
if {![dict size $branches]} { error "eco: no branch of the cfg_clk tree found" }
set trunks {}
foreach branch [dict keys $branches] {
    foreach iterm [$branch getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set trunks [$input getNet] 1 }
    }
}
if {![dict size $trunks]} { error "eco: no trunk above the cfg_clk branches found" }
set branches $trunks

set groups {}
for {set first 0} {$first < [llength $walk]} {incr first 6} {
    lappend groups [lrange $walk $first [expr {$first + 5}]]
}
set leaf_count 0
foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $group {
        lassign [centre $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [create_cell "eco_clk_leaf_$leaf_count" $leaf_master]
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    attach $buffer A [dict keys $branches]
    set leaf [new_net "eco_clknet_leaf_${leaf_count}_cfg_clk"]
    [$buffer findITerm X] connect $leaf
    foreach flop $group {
        set iterm [$flop findITerm CLK]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $leaf
    }
    touch $leaf
    incr leaf_count
}
puts "eco: $leaf_count clock leaves of $leaf_master for [llength $walk] registers"

# legal places, every other cell held where it is
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
save 2_place

# repair of the new paths
# Every cell of the frozen layout and every net that the ECO did not touch is
# dont_touch, and every frozen cell stays locked, so that repair sizes and
# buffers only what the ECO changed. Clock nets are kept as the tree left them.
foreach inst $held { $inst setPlacementStatus LOCKED }
estimate_parasitics -placement
set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst]} {
        $inst setDoNotTouch true
        lappend frozen $inst
    }
}
set kept {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] || [string match *clk* [$net getName]]} {
        $net setDoNotTouch true
        lappend kept $net
    }
}
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max
report_worst_slack -min
foreach inst $frozen { $inst setDoNotTouch false }
foreach net $kept { $net setDoNotTouch false }

foreach inst $held { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
save 3_repair

# fillers back in every gap that the new cells leave, under their old names
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_held $inst]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach entry $fillers {
    lassign $entry name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set clash 0
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span low high
            if {$low < $right && $high > $x} { set clash 1 }
        }
    }
    if {$clash} continue
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: [llength $fillers] fillers taken out, $restored put back under their names"

set changed {}
dict for {port pins} [port_loads] {
    if {$pins ne [dict get $start_ports $port]} { lappend changed $port }
}
if {[llength $changed]} { error "eco: the nets of ports [join $changed {, }] changed" }

global_route -end_incremental
save 4_global_route

set file [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
# cells added and removed, fillers aside
set now {}
set file [open $out/added.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set now [$inst getName] 1
    if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill_* $master]} {
        puts $file "[$inst getName]\t$master"
    }
}
close $file
set file [open $out/removed.txt w]
dict for {name master} $start {
    if {![dict exists $now $name] && ![string match sg13g2_fill_* $master]} {
        puts $file "$name\t$master"
    }
}
close $file

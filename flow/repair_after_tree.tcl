# mean clock arrival at the registers of a clock, memories left out
proc register_arrival {clock} {
    set block [ord::get_db_block]
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {!$count} { error "$clock reaches no register" }
    list [expr {$late / $count}] [expr {$early / $count}]
}

# Spare flops are kept from here on. The tree builder had to reconnect their
# clock pins, which a kept cell would refuse.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "spares: $spare_flops flops kept after the clock tree"

# clk port buffer
# The tree builder roots the clk tree near the middle of the registers, and in
# run 31 the one-lane product's clk pin drove 780 um of wire to that root
# alone. Its timing model then read every clk port check 0.022 ns optimistic.
# A buffer at the pin drives that wire instead, and the cfg_clk chain below
# meets clk with that buffer's delay included.
set block [ord::get_db_block]

proc pin_location {port master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set clk_net [[$block findBTerm clk] getNet]
set port_master [[ord::get_db] findMaster $::env(CLK_PORT_BUFFER_CELL)]
set port_buffer [insert_buffer -net [$clk_net getName] -buffer_cell $::env(CLK_PORT_BUFFER_CELL) \
    -location [pin_location clk $port_master] -buffer_name clk_port_buffer -net_name clk_port_driven]
set_dont_touch [get_cells [get_full_name $port_buffer]]
estimate_parasitics -placement

# cfg_clk delay chain
# The chip top holds the clk and cfg_clk pins together and both clocks are
# timed as one, so the far shorter cfg_clk tree is delayed at its root by a
# chain of buffers, as many as the settings give, to meet the clk tree.
# The chain stands at the cfg_clk pin, so that the pin drives a short stub.
# At the tree root's place, which the tree builder chooses, the pin once
# drove 50 fF over 540 um of wire, and the timing model of the block read
# every cfg_clk check 0.012 ns optimistic (run 28).
set root_net [[$block findBTerm cfg_clk] getNet]
set master [[ord::get_db] findMaster $::env(CFG_CLK_DELAY_CELL)]
set location [pin_location cfg_clk $master]

lassign [register_arrival clk] clk_late clk_early
lassign [register_arrival cfg_clk] tree_late tree_early
set chain {}
for {set index 0} {$index < $::env(CFG_CLK_DELAY_STAGES)} {incr index} {
    set buffer [insert_buffer -net [$root_net getName] -buffer_cell $::env(CFG_CLK_DELAY_CELL) \
        -location $location -buffer_name cfg_clk_delay_$index -net_name cfg_clk_delayed_$index]
    lappend chain [get_full_name $buffer]
}
if {[llength $chain]} { set_dont_touch [get_cells $chain] }
estimate_parasitics -placement
lassign [register_arrival cfg_clk] chain_late chain_early

set report [open $::env(REPORTS_DIR)/4_clock_balance.txt w]
puts $report "mean register arrival in ns, slow corner late and fast corner early, estimated from placement"
puts $report [format "clk                %6.3f  %6.3f" $clk_late $clk_early]
puts $report [format "cfg_clk, tree      %6.3f  %6.3f" $tree_late $tree_early]
puts $report [format "cfg_clk, chain     %6.3f  %6.3f" $chain_late $chain_early]
puts $report "chain of [llength $chain] stages at [$root_net getName]"
puts $report "clk port buffer [get_full_name $port_buffer] ($::env(CLK_PORT_BUFFER_CELL)) at [pin_location clk $port_master]"
close $report
puts [format "clock balance: %d stages on cfg_clk, gap to clk %.3f ns late and %.3f ns early" \
    [llength $chain] [expr {$clk_late - $chain_late}] [expr {$clk_early - $chain_early}]]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the repair that the tree step skipped.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# clocks
# CORE_PERIOD is 9 ns for the speed grade and the flow, and 10 ns for the
# block's own limits. cfg_clk is clk divided by two.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip top balances clk and cfg_clk at the block's pins to within 0.3 ns,
# so every path between the two clocks carries that pin skew on top.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 0.6
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 0.6
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 0.35
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 0.35

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en stays free, so that synthesis and layout time the shift paths at
# the functional periods and repair their hold. test_mode is static and low
# in functional use, so the raw reset's bypass past the synchronizers is left
# to sign-off's shift mode, whose 40 ns period it meets with room.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

Sign-off of the routed layout
=============================

The whole sign-off was run once on the routed layout of run 10, with
``signoff run signoff/hussar_feq.toml -j 4 --record``. It took 45 minutes,
most of it in the kit's DRC deck with its extra rules. Every check of the
layout, the decks and timing passed, and two checks of the configuration
failed:

::

    FAIL  structure    5 of 6 items passed, 20 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what =
            "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    FAIL  crossings    1 of 2 items passed, 341 s
            fail unlisted/func: 1214 crossings with no [[crossing]] entry:
            u_core_reset_sync.second_stage (clk) to u_regs.s_axi_rdata[2] (cfg_clk), ...
    PASS  drc          3 of 3 items passed, 2389 s
    PASS  lvs          11 of 11 items passed, 757 s
    PASS  ir           2 of 2 items passed, 1239 s
    SIGNOFF FAIL hussar_feq (not signed off): 28 passed; failed: structure, crossings;
    not applicable: frozen, rebuilt, levels, record

The low bit of each AXI response is 0 because the slave answers only OKAY
(0) or SLVERR (2). The crossings are the paths between ``clk`` and
``cfg_clk``, which the constraints time together as clocks of a fixed phase,
and which the sign-off configuration does not yet declare related. A copy of
the configuration with an ``[[allow]]`` entry for the two outputs and
``related_clocks = [["clk", "cfg_clk"]]`` passed both checks on the same
layout. Neither is a layout fault, and both stand in ``signoff/pending``
until the configuration has the entries.

=========================  ===================  ========================
Figure                     Result               Limit
=========================  ===================  ========================
setup slack, slow corner   +0.861 ns            0
hold slack, fast corner    +0.066 ns            0
clock skew                 0.203 ns             --
port skew                  0.110 ns             passed
clock-pin slew, typical    60.7 ps              150 ps
DRC markers                0                    0, no waiver
LVS                        clean                clean
router violations          0                    0
antenna violations         0                    0
utilization                43.6%                45% at the start
power, workload            84.5 mW              --
IR drop, VDD               0.046% (0.55 mV)     3%
IR drop, VSS               0.054% (0.65 mV)     3%
LLR words per 100 cycles   100                  at least 100
LLR latency                13 cycles            at most 14
=========================  ===================  ========================

The drop was judged with the supply fed only at the 648 VDD and 576 VSS
points where the chip's TopMetal2 straps, 200 um apart for each net, will
cross the block's TopMetal1 straps. The flow's own vectorless estimate at
the slow corner, fed over the whole length of every TopMetal1 strap at
143 mW, read 0.91% on VDD and 0.81% on VSS. The two analyses were not
reconciled. Both lie far below the limit. The memories are black boxes to
both decks, as the kit's macros are, and the kit's density rules were not
run, as the configuration does not ask for them.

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

Run 11
------

Run 11 has the ``cfg_clk`` tree delayed to meet ``clk`` (record *Balance of
the two clock trees*) and the outline fixed in the flow's settings at the
size of RTL freeze, and the configuration holds the two entries that run 10
lacked. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the level from the
netlist to GDS, proved the routed netlist equal to the RTL, ran the
project's own checks (four-state reset simulation, floorplan and settings
check, scan shift through all eight chains of ``6_final.v``, clock report,
views, picture) and then the whole sign-off with ``-j 4``, which took 38
minutes:

::

    PASS  bench        16 of 16 items passed, 135 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  lvs          11 of 11 items passed, 1380 s
    PASS  gatesim      24 of 24 items passed, 2111 s
    PASS  mutants      2 of 2 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 2236 s
            note: density was not checked
    PASS  faults       2 of 2 items passed, 18 s
    figures: bench_words_per_100_cycles=100 bench_llr_latency_max=13 ...
    power_mw=84.432 period_ns=10 setup_slack_ns=0.68545 hold_slack_ns=0.050484
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check that applies passed; the four that did not apply have nothing
listed to judge (no frozen start database, no committed views, no hardened
block inside, and ``record`` because this run wrote the figures of
``runs/signoff.csv`` rather than comparing them).

=========================  ===================  ========================
Figure                     Result               Limit
=========================  ===================  ========================
setup slack, slow corner   +0.685 ns            0
hold slack, fast corner    +0.050 ns            0
hold slack, slow, typical  +0.245, +0.123 ns    0
shift setup, slow corner   +26.6 ns             0
port skew, ``clk``         0.086 ns (slow)      0.5 ns
port skew, ``cfg_clk``     0.017 ns (slow)      0.6 ns
DRC markers                0 (862 rules)        0, no waiver
LVS                        clean, 238,830       clean
                           instances
router violations          0                    0
antenna violations         0                    0
utilization                43.4%                45% at the start
power, workload            84.4 mW              --
IR drop, VDD               0.042% (0.51 mV)     3%
IR drop, VSS               0.055% (0.66 mV)     3%
LLR words per 100 cycles   100                  at least 100
LLR latency                13 cycles            at most 14
line, branch coverage      850/850, 361/362     90%
=========================  ===================  ========================

The worst setup path runs from ``hdr_symbols[5]`` to
``u_ingress.symbol_last``, against the header's input budget of 5.5 ns, and
the worst hold path from ``bin_i[12]`` into the ingress skid register, both
at input ports of ``clk``. Utilization is sign-off's cell area (700,003 um2)
and the macros' area (1,336,150 um2) over the core (4,689,894 um2).
``make utilization``, the project's script on the final database, reads the
same cell area from 47,284 cells, fill cells left out, and gives 43.4% and
a standard-cell density of 20.9% outside the macros.

The notes of the run that say what a check left out: the sign-off's own RTL
comparison rests 533 of its 15,874 compare points, all in the demapper's
distance registers, on 20,000 random cycles rather than a proof, and the
equivalence check of the routed netlist, which ``make signoff`` runs before
sign-off, is a full proof of the whole netlist with ``scan_en`` held at 0.
Both leave the scan outputs uncompared, which the scan shift simulation
covers. The DRC deck did not run the kit's density rules, which the
configuration does not ask for, and the memories are black boxes to DRC and
LVS. Mutation testing left the two survivors listed in *Hussar-FEQ
verification*.

Rebuild of the layout and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make finish`` and ``make views`` were run a second time from the same
checkout into a second, empty build folder, at the same thread count of
eight. The synthesized netlist, the final DEF, the final netlist, the LEF,
the three Liberty views, the SDC and the pin order file came out byte for
byte equal to those of the run; the two GDS files differ only in the
date stamps of their library and structure headers (one and 274 records)
and in nothing else. The views were not committed, since ``make views``
rebuilds them; their checksums from run 11, for comparison at the chip:

::

    dee8dfc5d50839de79bfb5c7898ba1eef81dcdd4032cbf4f3f2a8a9361dd5433  hussar_feq.lef
    66aeeb052002728a3a19f43b738b6f08cb6757092bcb089e0d1efb356b661f40  hussar_feq_slow.lib
    edd23170e8b4f28a5b705867e64c7378e185fa2a944a5c920d53ed7a29613689  hussar_feq_typ.lib
    685b17c4ea72eff14450abcc5bd6fa75e1da7cf40b10ca8e8aa368bb91a29fb1  hussar_feq_fast.lib
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    aa36130b852175df5c863c1b989318599866df6ae438faa12a7a4062d1464dea  hussar_feq.v

Runs 13 and 14
--------------

From run 13 the sign-off configuration takes the filled GDS and runs the
kit's density rules. Both runs were made by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, into an empty build folder
(run 13 at commit f272084, run 14 at commit dcc174b), with sign-off at four
jobs. Run 13's whole ``make signoff`` took 50 minutes and run 14's 49, of
which sign-off took about 40. Both ended ``SIGNOFF OPEN`` with only the
density rules of ``signoff/pending`` failing. Run 14's summary:

::

    PASS  lvs          11 of 11 items passed, 913 s
    PASS  ir           2 of 2 items passed, 2051 s
    PASS  gatesim      24 of 24 items passed, 2254 s
    OPEN  drc          3 of 15 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 2366 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 18 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hussar_feq (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

The DRC group's twelve failing items are the density rules ``AFil.g``,
``M1.j`` to ``M5.j``, ``M1Fil.h`` to ``M5Fil.h`` and ``TM2.c``, each marked
open by its row in ``signoff/pending``; every other rule of the kit's deck
and of sign-off's extra rules passed on the filled GDS, and LVS passed on
it. After sign-off, ``make signoff`` wrote the views from sign-off's
parasitics and ran ``make check-views``, which passed (record *Hand-off
views*).

==========================  ==========================  ==========================  ===========
Figure                      Run 13                      Run 14                      Limit
==========================  ==========================  ==========================  ===========
setup slack, slow corner    +0.900 ns                   +0.687 ns                   0
hold slack, fast corner     +0.069 ns                   +0.086 ns                   0
hold slack, slow, typical   --                          +0.254, +0.156 ns           0
shift setup, slow corner    --                          +25.63 ns                   0
clock-pin slew, typical     --                          58.6 ps                     150 ps
port skew                   --                          0.134 ns                    0.5 ns
router violations           0                           0                           0
power, workload             84.4 mW                     84.1 mW                     --
IR drop, VDD                --                          0.069% (0.83 mV)            3%
IR drop, VSS                --                          0.040% (0.48 mV)            3%
cells after synthesis       40,627                      40,627                      --
wire length                 2.478 m                     2.493 m                     --
==========================  ==========================  ==========================  ===========

Figures marked -- were not read from run 13's report. The shift mode's
setup slack of run 14 was first given here and in the README as +26.4 ns,
which is not the figure of sign-off's report:
``setup_slack_shift_slow_1p08V_125C_ns`` reads +25.63 ns (typical +27.60,
fast +28.72), and the repeat on the release commit read the same. Run 14's worst setup
path is ``hdr_symbols[5]`` into the ingress at every corner, and its worst
hold path at the fast corner is ``gen_lane[0].u_lane.s12_wb_valid`` into the
carrier store. Setup is 0.213 ns lower than in run 13. The worst path
starts at a west-edge input whose port buffer now stands at its pin, about
1.1 mm from the ingress, so the long wire lies behind the buffer; the
difference was not traced further, and the path keeps 0.687 ns.

Run 15
------

From run 15 the block's sign-off configuration leaves the kit's density
rules out (record *Fill of the block*, section The density rules and the
block's sign-off), and ``signoff/pending`` is gone. Run 15 was made by
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
e33329f into an empty build folder, with sign-off at four jobs; the whole
``make signoff`` took 64 minutes (3,840 s). The flow's results, the filled
GDS and the views are those of run 14: the DEF and the final netlist are
byte-identical to a rebuild of release 1.0, and the filled GDS equal to it
by KLayout's layout comparison (record *Release 1.1*). Its summary, in part:

::

    PASS  slack        42 of 42 items passed, 227 s
    PASS  lvs          11 of 11 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 3173 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 19 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record

The seventeen recorded figures equal run 14's, so ``runs/signoff.csv`` is
unchanged. Each figure that the README and the integration notes give is
read from the run's ``report.json`` by the name below:

===================================  ==================  ==============================================
Figure                               Run 15              Name in sign-off's report
===================================  ==================  ==============================================
setup slack, slow corner             +0.687 ns           ``setup_slack_func_slow_1p08V_125C_ns``
setup slack, typical, fast           +2.005, +2.774 ns   ``setup_slack_func_typ_1p20V_25C_ns``,
                                                         ``setup_slack_func_fast_1p32V_m40C_ns``
hold slack, fast corner              +0.086 ns           ``hold_slack_func_fast_1p32V_m40C_ns``
hold slack, slow, typical            +0.254, +0.156 ns   ``hold_slack_func_slow_1p08V_125C_ns``,
                                                         ``hold_slack_func_typ_1p20V_25C_ns``
shift setup, slow, typical, fast     +25.63, +27.60,     ``setup_slack_shift_slow_1p08V_125C_ns`` and
                                     +28.72 ns           the typical and fast ones
shift hold, fast corner              +0.086 ns           ``hold_slack_shift_fast_1p32V_m40C_ns``
clock-pin slew                       58.6 ps             ``clock_slew_ps``
port skew                            0.134 ns            ``port_skew_ns``
power, workload                      84.1 mW             ``power_mw``
IR drop                              0.069% (0.83 mV)    ``ir_drop_pct``, ``ir_drop_mv``
router violations, DRC markers       0, 0                ``router_violations``, ``drc_violations``
words per 100 cycles, latency        100, 13             ``bench_words_per_100_cycles``,
                                                         ``bench_llr_latency_max``
line and branch coverage             100%, 99.72%        ``lines_percent``, ``branches_percent``
cells after synthesis, placed        40,627, 47,531      ``synth_cells``, ``placed_cells``
utilization                          43.41%              ``utilisation_pct``
wire length                          2.493 m             ``wire_length_um``
===================================  ==================  ==============================================

The port skew is sign-off's ``port_skew_ns``. The table of runs 13 and 14
first gave 0.103 ns for it, which is not that figure of the report; it
now gives run 15's reading, whose layout is run 14's. After sign-off,
``make signoff`` wrote the views from sign-off's parasitics and ran ``make
-k check-views``, which passed: largest Liberty difference +0.0039 ns of
setup (slow, ``scan_in[3]``) and +0.0033 ns of hold (slow, ``scan_out[3]``).

Run 16
------

Run 16 was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 59b63dc into an empty build folder, with sign-off at
four jobs; the whole ``make signoff`` took 87 minutes (5,244 s), of which
the fill stage took about 10, the density configuration's run 20 and the
fill's timing estimate about 6. The stages before the fill gave the DEF of
run 15 byte for byte, and the GDS before fill equal to run 15's by KLayout's
layout comparison; only the fill stage's tiles are new (record *Fill of the
block*). The block's sign-off:

::

    PASS  lvs          11 of 11 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1941 s
    PASS  drc          3 of 3 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 2923 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 24 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record

Every one of the 98 figures of the report equals run 15's but the RTL
simulation's run time, so the table of section Run 15 holds for run 16 by
the same names, and ``runs/signoff.csv`` is unchanged: the tiles change no
cell, wire or via, so the cell counts, power (84.1 mW), drop (0.069%) and
timing are those of run 15. LVS and the kit's main and extra rules passed
on the GDS with 1,850,042 fill shapes. The density configuration's run
(``make density``), in ``build/signoff/density``:

::

    OPEN  drc          3 of 9 items passed, 1187 s
            fail rule/AFil.g: ... [open: Activ 31.86% of the chip's 35% global minimum (run 16); ...]
            fail rule/M2.j ... rule/M5.j, rule/TM2.c: ... [open: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

No window rule (``AFil.g2``, ``AFil.g3``, ``M1Fil.h`` to ``M5Fil.h``,
``M1Fil.k`` to ``M5Fil.k``) and no maximum failed; the six open items are
the chip's global minimums of ``signoff/pending``. ``make fill-timing``
ended ``FILL TIMING PASS`` with +0.612 ns of setup and +0.088 ns of hold at
the worst (record *Fill of the block*, section The fill's effect on
timing). ``make -k check-views`` passed as on run 15.

Run 17
------

Run 17 was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit bdb83a7 (record *Release 1.3*). Release 1.2's sign-off
gave every figure of run 16 again. The ECO's sign-off, on the ECO's DEF and
filled GDS with the patched RTL and its synthesis:

::

    PASS  frozen       7 of 7 items passed, 317 s
    PASS  lvs          11 of 11 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 1901 s
    PASS  gatesim      24 of 24 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 3059 s
    PASS  mutants      2 of 2 items passed, 3119 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 125 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_feq_eco: 31 passed; not applicable: rebuilt, levels, record

The README's figures of release 1.3 are read from this report by the names
of section Run 15, and the ECO's own figures by ``cells_added``,
``cells_removed``, ``cells_moved``, ``cells_resized`` and
``nets_rerouted``.

Run 21
------

Run 21 is the first ``make signoff SIGNOFF_FLAGS=--record`` of the speed
grade, from a clean checkout into an empty build folder. Its first start,
on commit dc3d9da, rebuilt run 20's layout (41,682 synthesized cells, the
same figures at every stage) and passed the project's checks that run
before sign-off:

::

    XCHECK PASS
    utilization 43.7 %, cell density outside the macros 21.2 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.3 um
    equivalence of the routed netlist: Verdict: EQUIVALENT (exit 0)
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.092 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.089 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.064 ns, bound 0.100 ns, corner fast

The chains hold 660, 661 (six chains) and 182 flops. The repair on the
routed layout changed nothing (setup +0.328 ns, hold +0.076 ns on the
flow's extraction). Sign-off under ``hussar_feq_111`` then passed lock,
design, size, structure, antenna, sdc, macros, routing and rtl, and failed
here:

::

    FAIL  power        3 of 4 items passed, 838 s
            fail period/clk: the workload test=workload,seed=1 runs clk at 10 ns, and the mode func signs it off at 9 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 838 s

The run was stopped there, since a failed sign-off stops ``make signoff``
before the second configuration, the views and the density deck. Each
configuration now has its own ``[power]`` table, and the speed grade's
passes ``+period_ns=9`` to the bench: sign-off's power check alone on run
20's layout then passed with 94.6 mW. The second start, on commit 8ba32c3,
was stopped in sign-off's run under ``hussar_feq_111``, before any
verdict, when its session ended; run 22 started again from a clean
checkout.

Run 22
------

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit e76943c into an empty build folder, and it is release 2.0 (record
*Release 2.0*). The flow rebuilt run 20's layout once more (41,682
synthesized cells, 48,407 placed, 0 routing violations, the repair on the
routed layout changed nothing), and the project's checks before sign-off
gave the lines of run 21's first start. Both configurations then passed on
the one database:

::

    SIGNOFF PASS hussar_feq_111: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures (hussar_feq_111): period_ns=9 setup_slack_ns=0.332643 hold_slack_ns=0.063401 power_mw=94.637 ir_drop_pct=0.0455
    figures (hussar_feq):     period_ns=10 setup_slack_ns=1.332643 hold_slack_ns=0.063401 power_mw=85.175 ir_drop_pct=0.040917

Every item is equal between the two runs but the period's own: the setup
slack in the functional mode is 1 ns more at 10 ns at every corner, hold
and the shift mode are equal, and the workload's power follows its period
(94.64 mW at 9 ns over 73,836 ns, 85.17 mW at 10 ns over 82,040 ns, the
same 6,988 nJ). Sign-off's mutants check passed under both with the same
draw: 28 of 30 caught in the default draw (93.3%, at least 85% asked; one
more set aside by rule) and 19 of 20 in the control list (one more proved
equivalent). Three survived: the two of
release 1.2 (``u_ingress.s1_valid`` never reset, ``s_axi_wvalid`` stuck at
1 in the control list) and one in the floor's normalization of lane 1
(``u_floor_normalize.z_2[7]`` stuck at 1 in the divisor's multiplexer),
which no floor of the cases could show (*Hussar-FEQ verification*, limits
of the checks).

The views' checks, the density configuration (only the six pending global
minimums open) and the fill's timing estimate (+0.302 ns of setup at the
slow corner at 9 ns) passed after them, and ``make signoff`` ended with
exit status 0 after 143 minutes. The record *Release 2.0* gives the steps,
the project's check lines, the views and their checksums, and the
comparison with release 1.3.

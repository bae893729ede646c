One-lane product, first full pass
=================================

``hussar_feq_2k`` is the block at one lane and 2,048 carriers, with two
state banks and one table SRAM, built at 10 ns by the same scripts as the
two-lane block with the settings of ``flow/designs/hussar_feq_2k.mk``. Two
runs took it from synthesis to sign-off, each on eight threads for the
layout tool and four jobs for sign-off:

* Run 23 built it stage by stage from the working tree while the RTL,
  testbench and flow settings of commits 8b9d91c to e0eede7 were being
  committed, and decided the floorplan. The outline was sized by
  ``flow/size_core.tcl`` from the netlist.
* Run 24 is ``make DESIGN=hussar_feq_2k signoff-design
  SIGNOFF_FLAGS=--record`` from a clean checkout of commit bbe1d88 into an
  empty build folder, with the outline of run 23 frozen in the settings.
  Every stage of run 24 gave the figures of run 23: the same cell counts,
  slacks, overflow and sign-off items. The figures below are run 24's.

Trial synthesis at one lane
---------------------------

Synthesis at 10 ns gave 21,756 cells, 2,837 of them registers, and the three
macros (``build/hussar_feq_2k/synth/cells.txt``), and estimated the clock
met with 0.11 ns to spare. The specification's planned size of 22,000 cells
is set from this count. The latest estimated path runs inside the
demapper (``s8_span`` to ``s9_unit``), as in the two-lane block.

====================  ============================  ============================
Figure                one lane, 4,096 carriers      ``hussar_feq_2k``
                      (run 6, for the count)        (run 24)
====================  ============================  ============================
cells                 22,266                        21,756
registers             2,983                         2,837
macros                4 banks, 2 table SRAMs        2 banks, 1 table SRAM
====================  ============================  ============================

The product has 510 fewer cells and 146 fewer registers than the one-lane
build of run 6, which kept four banks and two table SRAMs.

Floorplan
---------

``flow/size_core.tcl`` sized the core from 360,154.8 um2 of cells (every
flop at its scan twin's area), grown by 20%, and 668,075.0 um2 of macros,
at 45% and 1.6 to 1: 1,978.08 um by 1,239.84 um, in a die of 1,998.24 um
by 1,262.52 um (``2_core_size.txt``). That outline is now frozen.

The floorplan follows the product's own data flow rather than a scaled
copy of the two-lane block, whose six macros stand in two rows of three:

* The two banks are 1,569 um wide together and stand in a north row, flush
  with the north edge and pins facing south, with three channels of
  136.4 um. The lane's equalizer, LMS and noise units read and write both
  banks every other cycle, so they belong under the pair.
* The table SRAM does not fit in that row (1,985.6 um of macros in a core of
  1,978.08 um). Its code is read once in eight beats and loaded over
  AXI4-Lite, so it is the one macro that can stand away from the lane: it
  lies at the west end, a 200 um channel below bank 0, mirrored so that its
  pins face north, beside the registers (AXI4-Lite pins on the west edge)
  and the ingress (bin pins in the west half of the south edge).
* The channel of 200 um, against the two-lane block's 320 um between its
  rows, carries only the table SRAM's pins and bank 0's, with the tone map
  and the registers; the lane lies east of the table SRAM.

The floorplan check of run 24 (``3_check_floorplan.txt``)::

    core 1978.08 x 1239.84 um, die 1998.24 x 1262.52 um
    cells 24464, 379184 um2; macros 3, 668075 um2
    utilization 42.7 %, cell density outside the macros 21.2 %
    u_bank0   R0 at 146.40 914.72
    u_bank1   R0 at 1067.52 914.72
    u_table0  MX at 146.40 378.26
    cells inside a macro halo: 0
    pins: 306 signal pins checked for edge and order
    chain 0 on clk: 664 flops
    chain 1 on clk: 664 flops
    chain 2 on clk: 664 flops
    chain 3 on clk: 665 flops
    chain 4 on cfg_clk: 180 flops
    signal nets over a fanout of 8: 0
    setup wns 0.651 ns, tns 0.000 ns; hold wns -0.493 ns (worst corner, placed, ideal clocks)
    0 faults

Placement put every unit where the floorplan intends it (*One-lane product*
picture below): the lane in a block east of the table SRAM and under both
banks, the packer above the LLR pins, the ingress above the bin pins and the
tone map and registers around the table SRAM. The middle of the south half
and the area under bank 1's east end stay sparsely placed, since the outline
is sized for 45% with the macros and the logic needs no more room. Global
routing of run 24 ended with 1 track of overflow at 1 gcell edge after its
last pass, and detailed routing with no violation, so no other place for the
table SRAM was tried.

The power grid is the two-lane block's: the workload's power per area is
the same (specification, section *One-lane product*), so the TopMetal1
strap pitch stays 37.8 um.

First placement's worst paths
-----------------------------

Placed at 10 ns with scan flops, clock gates, the 5% derates and the
uncertainty in, ideal clocks, slow corner: worst setup slack +0.651 ns, no
failing endpoint, hold -0.493 ns before hold repair. The worst ``clk``
endpoints::

    +0.65  gen_lane[0].u_lane.u_equalizer.s4_imag[14]
    +0.67  gen_lane[0].u_lane.u_equalizer.s4_imag[15]
    +0.79  gen_lane[0].u_lane.u_equalizer.s4_imag[13]
    +0.96  u_ingress.segment_left_held[9]
    +1.01  gen_lane[0].u_lane.u_equalizer.s4_common[14]
    +1.10  u_store.gen_capture[0].word[49]

The worst path is the equalizer's multiply from the bank word, the same
class as in the two-lane block, and it meets 10 ns by 6.5% of the period, so
no path needed an RTL change. ``cfg_clk``'s worst endpoint had +3.21 ns at
its 20 ns period. After the tree the flow's repair read +1.169 ns, and at
global routing +1.306 ns, with the header select's ``segment_left_held[9]``
first.

First routed pass
-----------------

Detailed routing ended with no violation, and the repair stage on the
routed layout found nothing to repair (``5_eco_repair.txt``: setup
+1.275 ns and hold +0.063 ns on the flow's extraction, inside its margins).
Run 24's sign-off (``signoff run signoff/hussar_feq_2k.toml -j 4
--record``), its check lines without their times, 21 minutes in all::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hussar_feq_2k: 30 passed; not applicable: frozen, rebuilt, levels, record

From ``report.json`` and the check items:

==============================  ==================================================
Figure                          Run 24
==============================  ==================================================
setup, slow corner              +1.278 ns, ``hdr_symbols[6]`` to
                                ``u_ingress.segment_left_held[9]``
setup, typical and fast         +2.390 ns, +3.024 ns
hold, fast corner               +0.055 ns, ``u_tonemap.table_ack`` to
                                ``u_regs.s_axi_bvalid``
hold, slow and typical          +0.319 ns, +0.175 ns
shift, slow corner              +26.20 ns
workload                        50 words per 100 cycles, latency 14 (even
                                carriers 14, odd 13)
power, workload                 43.4 mW (16.8 mW in the SRAMs, 4.5 mW in the
                                clock trees)
static drop                     0.040% (0.485 mV)
cells                           21,753 synthesized, 25,250 placed
utilization                     43.1%
coverage                        100% of lines, 99.7% of branches
mutants                         96.7% caught (90% of control mutants)
==============================  ==================================================

Run 23's sign-off of the same layout (run 24's final DEF is run 23's byte
for byte) ended ``SIGNOFF FAIL hussar_feq_2k: 29 passed; failed: record``,
because ``runs/signoff.csv`` held no rows of the level yet, and with
``faults`` not applicable, because its configuration was read before the
table fault was listed. Run 24 recorded the rows and ran the fault.

The project's checks on the same database::

    SCAN PASS 5 chains, 3329 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.001 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.005 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk +0.013 ns, bound 0.100 ns, corner fast
    port stubs: 301 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    utilization 43.1 %, cell density outside the macros 21.9 %
    fill check: PASS, 982750 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

Before these, the equivalence check proved the routed netlist equal to the
RTL, a full proof with ``scan_en`` held at 0 and the three macros compared
at their pins (``make equivalence-final``). Ten delay stages at the ``cfg_clk`` root, the two-lane block's count,
leave the two trees within 0.013 ns of each other. With the fill's
capacitance estimate, setup at the slow corner falls from +1.279 ns to
+1.229 ns and hold at the fast corner stays positive (+0.077 ns).

Misses
------

Sign-off under ``hussar_feq_2k`` has no miss. The density configuration
(``signoff/hussar_feq_2k_density.toml``, the kit's density rules on the
filled GDS) fails, as the two-lane block's does, only on the chip's global
minimums: Activ 31.82%, Metal1 34.97%, Metal2 32.41%, Metal3 32.50%,
Metal4 34.63% against 35%, and TopMetal2 0% against 25%, which the product
never draws. No window of 800 um is short on any layer. These six items
had no pending row at commit bbe1d88, so run 24's density run ended
``SIGNOFF FAIL`` and ``make`` stopped before the fill's timing; the rows are
now in ``signoff/pending`` with these figures, and the fill's timing above
was run on run 24's build by ``make DESIGN=hussar_feq_2k fill-timing``.
With the rows in place, the density configuration run with ``--only drc``
on run 23's layout, whose final DEF is run 24's byte for byte, ends with
``drc`` open (``SIGNOFF PARTIAL``, exit 0).

Not done in these runs: the product's hand-off views and their checks, and
the four-state reset check of ``make xcheck``, which simulates the two-lane
top only. The product's first ``make signoff-design`` with the pending rows
in place has not run.

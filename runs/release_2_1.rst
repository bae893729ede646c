Release 2.1
===========

Release 2.1 signs off both products of the RTL in one run: the two-lane
block ``hussar_feq`` as the speed grade at 9 ns (``hussar_feq_111``) and
under its own limits at 10 ns (``hussar_feq``) on one routed database, and
the one-lane product ``hussar_feq_2k`` at 10 ns. Its figures come from run
26, ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 0cb04c0 into an empty build folder. The release commit is the first
commit that holds this record. The commits between 0cb04c0 and it change
only documents, records, ``runs/signoff.csv`` (written by the run's
``--record``), the pictures and the figures in the reasons of
``signoff/pending``.

What changed since release 2.0 and run 24
-----------------------------------------

* Function: none for the two-lane block. Its RTL takes the carrier count as
  a parameter and is proved equal to release 2.0's RTL by ``make
  rtl-equivalence``, which ``make signoff`` runs. The one-lane product is
  the same RTL at ``LANES = 1`` and ``CARRIERS = 2048``, frozen since run 24
  (record *One-lane product, first full pass*).
* Layout: the final DEF of each product is byte for byte that of its last
  build, run 25 for the two-lane block (``0d5529b1...``) and run 24 for the
  one-lane product (``2541d654...``). Neither is release 2.0's: the new
  RTL's netlist has 41,809 cells where release 2.0's had 41,676, and the
  layout built from it is a new one with release 2.0's outline, pins and
  pin order (record *Two-lane block, new build*, which also gives the
  reason for the lower setup slack at 9 ns).
* Fill: every tile pass of the fill stage aligns its grid to each free
  polygon (record *Fill of the block*, section Tiles aligned to each gap).
  Run 25's Metal2 window at (1600, 400), 24.98% against 25%, now reads
  29.45%, and Metal1 to Metal5 meet their global minimums on both
  products.
* Checks: the four-state reset check also simulates the one-lane top;
  ``make signoff-design`` builds and checks the one-lane product's views
  against its own footprint (``flow/footprint_2k.lef``, from run 24) and
  its own sections of the documents; ``make -j2 signoff`` builds both
  products side by side while their sign-off runs take turns.
* Limits: the one-lane product's locked limits gained the goal
  ``die_area_um2`` at most 2,523,000 um2, its frozen outline.
* ``signoff/pending``: the record rows of run 25 left before the run,
  since a ``--record`` run judges no figure and sign-off fails a pending
  row under which nothing fails; the density rows of Metal1 to Metal5 and
  of the Metal2 window left with the new fill. Only Activ (``AFil.g``) and
  TopMetal2 (``TM2.c``) stay pending, for each product's density
  configuration.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout 0cb04c0
    mkdir -p /var/cache/hussar_feq/run26/build && ln -s /var/cache/hussar_feq/run26/build build
    make -j2 signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. Each product ran ``make
signoff-design`` in order: synthesis, every layout stage to GDS with the
repair on the routed layout, the fill stage and its check, the four-state
check, the proof against release 2.0's RTL (two-lane block only), the
floorplan check, the utilization, the port stubs, the equivalence check of
the routed netlist, the scan shift of the final netlist, the clock report
at three corners, the pictures, the whole sign-off at four jobs (the
two-lane block under ``hussar_feq_111`` and then ``hussar_feq``), the views
and ``make -k check-views``, ``make density`` and ``make fill-timing``. The
two products ran side by side, and their four sign-off runs and two
density runs held a lock in turn. The run took 140 minutes (from 00:58 to 03:18) and ended
with exit status 0. ``--record`` wrote the figures of all three levels into
``runs/signoff.csv``.

The two-lane block's routed layout of run 26, from ``make final-picture``:

.. image:: ../doc/images/hussar_feq_routed_2_1.png
   :alt: routed layout of run 26 with the six SRAMs in two rows at the top, the logic below them and the pins on the south and west edges

The one-lane product's routed layout is run 24's, byte for byte
(``doc/images/hussar_feq_2k_routed.png``).

Sign-off
--------

::

    SIGNOFF PASS hussar_feq_111: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq_2k: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: ...
    SIGNOFF PARTIAL hussar_feq_2k_density (not signed off): 0 passed; open: drc; not run: ...

The first two lines are the grade and the block on one routed database,
netlist, DEF and GDS; the third is the one-lane product. The last two are
the kit's density deck on each filled GDS, whose only open items are the
pending global minimums of Activ and TopMetal2. No window of 800 um and no
maximum fails on any layer of either product, and Metal1 to Metal5 meet
their 35% global minimums:

=========  ===============  ===============
Layer      Two-lane block   One-lane product
=========  ===============  ===============
Activ      31.89% (open)    31.82% (open)
GatPoly    26.99%           27.03%
Metal1     44.09%           44.38%
Metal2     35.46%           35.52%
Metal3     36.15%           36.22%
Metal4     38.67%           39.15%
Metal5     41.10%           41.77%
TopMetal1  31.65%           31.41%
TopMetal2  0% (open)        0% (open)
=========  ===============  ===============

Project checks
--------------

The two-lane block:

::

    XCHECK PASS
    rtl-equivalence: the two-lane RTL equals release f32e707's
    utilization 43.7 %, cell density outside the macros 21.2 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    fill check: PASS, 1832411 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk +0.077 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk +0.038 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk +0.035 ns, bound 0.100 ns, corner fast
    SDC PASS build/views/hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS build/views/hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3, 144 straps of VDD, VSS on TopMetal1
    footprint: 318 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

The one-lane product:

::

    XCHECK PASS
    utilization 43.1 %, cell density outside the macros 21.9 %
    port stubs: 301 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    fill check: PASS, 958074 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    SCAN PASS 5 chains, 3329 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.001 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.005 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk +0.013 ns, bound 0.100 ns, corner fast
    SDC PASS build/hussar_feq_2k/views/hussar_feq_2k.sdc: 2 clocks, 606 port delays on 303 ports as budgeted
    LEF PASS build/hussar_feq_2k/views/hussar_feq_2k.lef: outline 1998.24 x 1262.52 um, 306 signal pins on Metal2, Metal3, 104 straps of VDD, VSS on TopMetal1
    footprint: 0 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

For both products the routed netlist was proved equivalent to the RTL (a
full proof, ``make equivalence-final``), and for the two-lane block the
current RTL's netlist was proved equivalent to the current RTL and to
release 2.0's RTL (``make rtl-equivalence``). The four-state check passed
on each top. The one-lane product's footprint reference was written from
run 24's views, so its check holds release 2.1 to run 24's outline, pins,
pin shapes and pin order. The two-lane block's reference is release 1.3's
LEF, whose outline, pins, pin shapes and pin order release 2.0 kept byte for
byte.

The fill's estimate, slow corner setup and fast corner hold in the
functional mode, in ns (``make fill-timing``, ``fill_timing/check.txt``):

==============================  =========  =========  =========  =========
Product                         Setup      Setup      Hold       Hold
                                without    with       without    with
==============================  =========  =========  =========  =========
two-lane block at 9 ns          +0.197     +0.148     +0.048     +0.067
one-lane product at 10 ns       +1.279     +1.217     +0.055     +0.089
==============================  =========  =========  =========  =========

The denser fill costs the most in the shift mode at the slow corner:
the two-lane block loses 0.089 ns of +26.320 ns at 9 ns. The one-lane product's shift mode loses 0.177 ns of
+26.203 ns.

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/`` and ``build/hussar_feq_2k/views/`` from each final
database and its sign-off parasitics. Their checksums (``SHA256SUMS``),
the two-lane block's first:

::

    c8da14cc5e2b0198d88e6e01d052b62c8623db39d79a769467eaa009af17a15e  hussar_feq.gds
    6e05343fb5fbba43f7ea51a1d4647397c2e1cdd4d3e698bbf0aec80f63d26e6c  hussar_feq.lef
    604bd5e39f0e5752a3e89ed930184c61c3fe755876805f5f3e6e8755f72c2ca9  hussar_feq.v
    33fb91333ff8ce34c8f5e8f20848c3e5a1c0b4c3dbb661e8091c3dad88e8ac43  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    5ff923a340eabb330d495731429665ccb384b9ea93c13e8767e1ccf178ddef2f  hussar_feq_slow.lib
    9ffa735035ff0da17508d7d063fa69c9c8a08b24ad0ad1b5f1a2531a50d4fac1  hussar_feq_slow.spef
    05d85ecb8f0e79cd551330d5cf1a4480f76f4bc5e75a492a1cd78cb82511ecd9  hussar_feq_typ.lib
    c5ad92158f7514be56154457c2154e0d849417f618f28d4fa26ac797945ae278  hussar_feq_typ.spef
    3878999bb4ac0f78f2ad58c6b17f4b7147af097cdd03577d4cf163bee5e01969  hussar_feq_fast.lib
    9199b1b7c048cd934e6f30d5ef56f59f6728f60195937a4ef3c9a8d3c0855504  hussar_feq_fast.spef

    d25027fcf79db6501b3e422458d43a311b52433af8bfd29943dba84bbb2655e7  hussar_feq_2k.gds
    52eb6237592e055bc3f7611cb29bedc4d90ac40bc1049f3e8874e8e7238ef27b  hussar_feq_2k.lef
    8baf0f17e91b8e9a7c5753fd2bd8092731b2f56fac133d00bc73348f16bc231b  hussar_feq_2k.v
    51391927ef6be8cd50fb78ebdf3925d147a63d6af6f96698e7d041fdbf9a8b69  hussar_feq_2k.sdc
    1029dec5aec415b225fa51395187396d7289c663f245cf5de4e4f840845bbbfb  hussar_feq_2k_pins.csv
    00e5c1b69454cac6da5f26198f03cd1d3dcbb04a88697ec678df2f2cabce6610  hussar_feq_2k_slow.lib
    c9cf1568de3888bb58740d2a7a3b8c97d8e1b08794bd1413d986b91160314397  hussar_feq_2k_slow.spef
    1ce80493f26ec20806ffb048a30bc0f307e14f2a92d0c31d5d9cb950d10d47ef  hussar_feq_2k_typ.lib
    4ba7f4f2d7706f4176a767c7a06c9ae89c02f0b764131dc0e1c497cabe4514f1  hussar_feq_2k_typ.spef
    d0b04d10016fc0f65714a4a2a767a56bbac2370bd33475a45ee45d122ea7bfe8  hussar_feq_2k_fast.lib
    988f17779737a3f67c49b4d0dd2574c91d7f2f5acf006dc7c417d33872802ea8  hussar_feq_2k_fast.spef

Against release 2.0 (record *Release 2.0*, section Views), the two-lane
block's pin order file is byte for byte release 2.0's (``fb80efae...``,
release 1.3's too), and the LEF keeps release 1.3's outline, pins, pin
shapes and obstructions and differs only in the antenna figures of 318
pins, set by the new build's routing (release 2.0: 314). The netlist, the
Liberty models, the SPEF files and the GDS are the new build's own. The
SDC differs from run 25's in the scan constraints' ``foreach`` of commit
e8f3fec, which the views' SDC check now reads (670 port delays on 335
ports). Against the block as sign-off timed it, the models are at most
0.0037 ns optimistic (setup of ``hdr_table[1]``, slow corner) and at most
0.0451 ns pessimistic (hold of ``bin_sym_start``, slow corner)
(``views/checks/liberty_slow.txt`` and ``liberty_fast.txt``).

The one-lane product's netlist, LEF, pin order, SDC and Liberty models
equal those written from run 24's database while ``make views`` was made
to serve the product (record *Hand-off views*, section One-lane product).
Its SPEF files differ from those only in the date line, and its GDS in the
fill. Against the block as sign-off timed it, its models are at most
0.0048 ns optimistic (setup of ``scan_in[1]``, slow corner) and at most
0.0384 ns pessimistic (hold of ``s_axi_awaddr[13]``, slow corner); the
check fails a model that is more than 0.01 ns optimistic on any port
(``views/checks/liberty_slow.txt`` and ``liberty_fast.txt``).

Two-lane block: release 2.0 and release 2.1
-------------------------------------------

Release 2.0's figures are run 22's, release 2.1's run 26's, each from the
named figure of sign-off's report at each level.

====================================  ===========  ===========  ===========  ===========  ==============================
Figure                                Release 2.0  Release 2.1  Release 2.0  Release 2.1  Figure or check
                                      at 9 ns      at 9 ns      at 10 ns     at 10 ns
====================================  ===========  ===========  ===========  ===========  ==============================
setup slack, slow corner              +0.333 ns    +0.196 ns    +1.333 ns    +1.196 ns    ``setup_slack_ns``
hold slack, fast corner               +0.063 ns    +0.049 ns    +0.063 ns    +0.049 ns    ``hold_slack_ns``
setup slack, shift mode, slow         +26.09 ns    +26.32 ns    +26.09 ns    +26.32 ns    ``setup_slack_shift_slow_1p08V_125C_ns``
latency, 12-bit carrier               13 cycles    13 cycles    13 cycles    13 cycles    ``bench_llr_latency_max``
words per 100 cycles                  100          100          100          100          ``bench_words_per_100_cycles``
cells, sign-off's synthesis           41,676       41,809       41,676       41,809       ``synth_cells``
registers                             4,808        4,808        4,808        4,808        ``registers``
cells placed, tree and repair         48,407       48,295       48,407       48,295       ``placed_cells``
utilization, cells and macros         43.7%        43.7%        43.7%        43.7%        ``utilisation_pct``
power, workload at the period         94.6 mW      93.5 mW      85.2 mW      84.1 mW      ``power_mw``
workload energy                       6,988 nJ     6,901 nJ     6,988 nJ     6,901 nJ     ``workload_energy_nj``
static drop, worst rail               0.046%       0.056%       0.041%       0.051%       ``ir_drop_pct``
wire length                           2.562 m      2.510 m      2.562 m      2.510 m      ``wire_length_um``
mutants caught                        93.3%        96.7%        93.3%        96.7%        ``mutants_percent``
====================================  ===========  ===========  ===========  ===========  ==============================

Run 26's setup at 9 ns is +0.196 ns against release 2.0's +0.333 ns. The
worst path is still the header select's entry decision, now
``hdr_symbols[2]`` to ``u_ingress.skid_table_held[1]``. The placement moved
it: a delay cell that the hold repair after the clock tree put in front of
D (``hold9889``, 0.333 ns) delays it, where the routed layout has
+0.405 ns of hold at that pin. The synthesized path is no slower than
release 2.0's. The next path, ``hdr_symbols[2]`` to
``u_ingress.segment_left_held[9]`` at +0.291 ns, has one more gate from
synthesis (record *Two-lane block, new build*, section Setup at 9 ns
against release 2.0). The wire length is 2.0% below release 2.0's, the
difference that failed run 25's record; run 26 renewed the record.

One-lane product: run 24 and release 2.1
----------------------------------------

Every figure of the product's sign-off in run 26 equals run 24's, since the
DEF is the same, except the simulation's run time; the new fill changed
only the GDS, the density and the fill's estimate.

=================================  ============  ============  ===============================
Figure                             Run 24        Release 2.1   Figure or check
=================================  ============  ============  ===============================
setup slack, slow corner           +1.278 ns     +1.278 ns     ``setup_slack_ns``
hold slack, fast corner            +0.055 ns     +0.055 ns     ``hold_slack_ns``
setup slack, shift mode, slow      +26.20 ns     +26.20 ns     ``setup_slack_shift_slow_1p08V_125C_ns``
latency, even and odd carriers     14, 13        14, 13        ``bench_llr_latency_even_max``,
                                                               ``bench_llr_latency_odd_max``
words per 100 cycles               50            50            ``bench_words_per_100_cycles``
cells, sign-off's synthesis        21,753        21,753        ``synth_cells``
cells placed, tree and repair      25,250        25,250        ``placed_cells``
utilization, cells and macros      43.1%         43.1%         ``utilisation_pct``
power, workload at 10 ns           43.4 mW       43.4 mW       ``power_mw``
static drop, worst rail            0.040%        0.040%        ``ir_drop_pct``
wire length                        1.220 m       1.220 m       ``wire_length_um``
die area                           2,522,818     2,522,818     ``die_area_um2``, goal at most
                                   um2           um2           2,523,000
fill shapes                        982,750       958,074       ``make fill-check``
Metal2, lowest 800 um window       25.19%        30.01%        see below
=================================  ============  ============  ===============================

The lowest Metal2 window is the reading of record *Fill of the block*
(section Tiles aligned to each gap), taken with KLayout on the new fill
stage's result for run 24's routed GDS, which gave the same 958,074 fill
shapes as run 26. The deck itself reports only windows that fail, and none
failed.

What is signed off and what is open
-----------------------------------

Signed off: release 2.1, with ``SIGNOFF PASS`` under ``hussar_feq_111`` at
9 ns, under ``hussar_feq`` at 10 ns and under ``hussar_feq_2k`` at 10 ns,
and with every project check of both products passing on its database.

Open, and not bars of sign-off:

* the chip's global density minimums of Activ and TopMetal2, pending under
  each density configuration;
* sign-off's own RTL comparison rests some compare points on random
  cycles (533 of 16,048 in the two-lane block, 265 of 9,405 in the
  one-lane product), where the project's equivalence check is a
  full proof;
* the fill's capacitance, which the views leave out and ``make
  fill-timing`` estimates;
* the mutants that no legal input shows (*Hussar-FEQ verification*, limits
  of the checks and section One-lane product);
* the typical models are written and not compared with the blocks; the
  shift mode has no model.

What sign-off left out, by its own notes at every level: the SRAMs are
black boxes, checked at their pins; the kit's extra DRC rules were not run
(``decks.extra_rules`` is false for a design of over 10,000 cells, and the
density rules run in the density configurations); the static drop is taken
with ideal supplies at the TopMetal2 crossings; the activity for power comes
from a run without cell delays, so glitch power is left out; the extraction
rules are nominal, with the maximum and minimum taken as 1.12 and 0.88 times
the capacitance; the shift mode, which only shifts the chains, was not
searched.
Nothing in run 26 failed.

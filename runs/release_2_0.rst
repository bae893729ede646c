Release 2.0
===========

Release 2.0 of ``hussar_feq`` is the speed grade: release 1.3's function
and footprint with the core clock at 111 MHz (``clk`` 9 ns, ``cfg_clk``
18 ns), whose one routed database also signs off at 100 MHz under the
block's own limits. It takes its figures from run 22, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit e76943c into an
empty build folder. The release commit is the first commit that holds this
record. The commits between e76943c and it change only documents, records
and the figures in the reasons of ``signoff/pending``, and add ``make
path-classes`` (``flow/path_classes.tcl``, ``flow/path_classes.py`` and its
target in ``tools/scan.mk``), which reads the build's results and changes
none of them.

What changed since release 1.3
------------------------------

* Function: none. Release 1.3's ECO (the register ``VAR_FLOOR``) is now
  part of the RTL, the model, the testbench and the cases, and the
  testbench is release 1.3's, unchanged (record *Timing at 9 ns*, and the
  design review's findings G1 to G5).
* RTL, each change called for by a path report at 9 ns (record *Timing at
  9 ns*): the header select's table and frame length are taken a cycle late
  from the pin registers, while the entry decision stays in the flag's
  cycle; each lane has its own stage-3 bank select register; each noise
  unit keeps a ``clk`` copy of ``VAR_FLOOR``, normalizes it beside the
  variance (``rtl/feq_normalize.v``), compares the two in parallel and
  selects divisor and exponent ahead of division step 6. No stage was
  added: the latency stays 13 cycles, and the floor's write-back and the
  window of a floor write during traffic are release 1.3's.
* Constraints: the core period is ``CORE_PERIOD``, 9 ns for the flow and
  ``signoff/hussar_feq_111.toml``, 10 ns for ``signoff/hussar_feq.toml``,
  with ``cfg_clk`` at twice it in the functional mode; every other
  constraint, exception and port budget is release 1.3's in absolute time.
* Flow: the layout is built at 9 ns, and its last stage,
  ``flow/eco_repair.tcl``, repairs what is left outside its margins on the
  routed layout (run 22: nothing, ``5_eco_repair.txt``). The outline, the
  floorplan, the grid and the pins are release 1.3's.
* Checks: ``make check-views`` also holds the LEF and pin order to release
  1.3's footprint (``flow/footprint.py``, ``check-footprint``); ``make
  signoff`` runs both sign-off configurations on one database, the grade's
  first; the workload for power runs at each configuration's own period.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout e76943c
    mkdir -p /var/cache/hussar_feq/rel21/build && ln -s /var/cache/hussar_feq/rel21/build build
    make signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. ``make signoff`` ran synthesis, every
layout stage to GDS with the repair on the routed layout, the fill stage
and its check, the four-state check, the utilization, the port stubs, the
equivalence check of the routed netlist, the scan shift of the final
netlist, the clock report at three corners, the pictures, the whole
sign-off under ``hussar_feq_111`` and then under ``hussar_feq``, each at four
jobs, the views and ``make -k check-views``, then ``make density`` and
``make fill-timing``. It took 143 minutes (from 15:06 to 17:29) and ended with exit status 0.
``--record`` added the grade's seventeen figures to ``runs/signoff.csv``
and wrote the block's anew from this layout; the rows of
``hussar_feq_eco`` stay those of run 17.

The routed layout of run 22, from ``make final-picture``:

.. image:: ../doc/images/hussar_feq_routed_2_0.png
   :alt: routed layout of run 22 with the six SRAMs in two rows at the top, the logic below them and the pins on the south and west edges

Sign-off
--------

::

    SIGNOFF PASS hussar_feq_111: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: ...

The first two lines are the grade and the block on the same routed
database, netlist, DEF and GDS. The third is the kit's density deck on the
filled GDS, whose only open items are the six global minimums of
``signoff/pending`` (``AFil.g``, ``M2.j`` to ``M5.j``, ``TM2.c``): Activ
31.90%, Metal2 32.52%, Metal3 32.45%, Metal4 34.11%, Metal5 34.44% and
TopMetal2 0% against the chip's 35% and 25%. No window of 800 um and no
maximum fails on any layer. The release commit writes run 22's figures into
the five of those rows that give one, in place of run 16's; the items, and
so every verdict, are unchanged.

The project's own checks in the same run:

::

    XCHECK PASS
    utilization 43.7 %, cell density outside the macros 21.2 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    equivalence of the routed netlist: Verdict: EQUIVALENT (exit 0)
    fill check: PASS, 1850385 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.092 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.089 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.064 ns, bound 0.100 ns, corner fast
    SDC PASS build/views/hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS build/views/hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3, 144 straps of VDD, VSS on TopMetal1
    footprint: 314 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

The fill's estimate adds 24.40 pF at the slow corner and keeps +0.302 ns of
setup there (+0.334 ns without it, in the same script) and +0.077 ns of
hold at the fast corner (+0.063 ns without); the shift mode's setup at the
slow corner loses the most, 0.094 ns of +26.09 ns. The estimate reads the
grade's sign-off layout and parasitics at 9 ns.

The equivalence is a full proof of the routed netlist against the RTL. The
chains hold 660, 661 (six chains) and 182 flops. The clock balance reads
the trees at 9 ns; the trees are the same at 10 ns.

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/`` from the final database and the grade's sign-off
parasitics. Their checksums (``SHA256SUMS``):

::

    2f10b169f66db8255c9e9d4b7807f7cf25f3fd3e2fb4c4572c2b1a5ab009005f  hussar_feq.gds
    c6e4f5f8e945453064a4d977b37858e39924330a032b4c983198fd21c0218b91  hussar_feq.lef
    abbf50bec3beadb0d845d481d2dd82c05e1baaffb52ca365d82f3db5a6ba4204  hussar_feq.v
    2d782220b4a3e6068861ea10c859122eb82ebf50c5c67eb263bda2065eaa218f  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    e0275573a30d6ad61763a73319a4deeb3ea7920a2329c176addb1fca1c564849  hussar_feq_slow.lib
    0ba75ad045a443cb13f5a250c036e53d2d75665178c97090641cf5f0c041555a  hussar_feq_slow.spef
    46faec49b17c7b455e36dfcc7d903316e1c77ae95382c671286a0e781c5b33b0  hussar_feq_typ.lib
    42adc9e31fe15eb8c678ad62074e0084cafd087ff7ac239a5cc608233a884370  hussar_feq_typ.spef
    e0e94ee8e12221fb798878a0719da9d14ea711758eaa491b3fef812c61b35fe3  hussar_feq_fast.lib
    7d2d20afe20761ecc80dc27ba1de5837d529b33e52e664c1b3a91cf5445a3ea6  hussar_feq_fast.spef

Against release 1.3 (record *Release 1.3*, section Views):

* the pin order file is byte for byte release 1.3's
  (``fb80efae...``, the checksum of release 1.2's and 1.3's records);
* the LEF has release 1.3's outline, macro statements, pins, pin shapes and
  obstructions, and differs only in the antenna figures of 314 of its 340
  pins, which the new routing inside the block sets. ``check-footprint``
  lists every such pin with its old and new figures;
  ``runs/release_2_0_lef.txt`` is that list from run 22, copied unchanged
  from ``build/views/checks/footprint.txt`` (written by
  ``flow/footprint.py check`` against ``flow/footprint_1_3.lef``). The
  largest change is on ``test_mode``, which has no port buffer: a partial
  area ratio of 155.8 on Metal5 and 94.7 on Metal4 inside the block, where
  release 1.3 had 47.0 on Metal5. Among the other pins the largest ratio
  is 41.8 (``bin_i[11]``, Metal3);
* the netlist, the Liberty models and the SPEF files are the new layout's
  own. In the slow model every signal input's pin capacitance is at most
  0.0113 pF, except ``test_mode`` with 0.1209 pF (0.0307 pF in release
  1.3), whose net now runs on Metal3 to Metal5 across the die;
* the SDC creates the clocks at ``core_period`` (9.0), with ``cfg_clk`` at
  twice it, and names other reference registers for the port budgets
  (``gen_lane[0].u_lane.u_lms.s6_sum[8]`` and ``u_regs.s_axi_rdata[24]``),
  since the new trees moved the registers nearest the mean arrival;
  ``check-sdc`` holds its budgets to the documents at the grade's period;
* the GDS holds the new layout with the kit's fill and the fill stage's
  tiles (1,850,385 fill shapes, against 1,842,436 for release 1.3).

Comparison with release 1.3
---------------------------

Release 1.3's figures are those of run 17's ECO sign-off at 10 ns; release
2.0's are run 22's, under the grade at 9 ns and under the block's limits at
10 ns.

====================================  ===========  ==============  ==============  ==============================
Figure                                Release 1.3  Release 2.0     Release 2.0     Figure or check
                                      at 10 ns     at 9 ns         at 10 ns
====================================  ===========  ==============  ==============  ==============================
setup slack, slow corner              +0.034 ns    +0.333 ns       +1.333 ns       ``setup_slack_ns``
worst setup path                      floor to     header select   header select   sign-off's slack report
                                      stage 9      entry           entry
hold slack, fast corner               +0.068 ns    +0.063 ns       +0.063 ns       ``hold_slack_ns``
setup slack, shift mode, slow         +24.74 ns    +26.09 ns       +26.09 ns       ``setup_slack_shift_slow_1p08V_125C_ns``
latency, 12-bit carrier               13 cycles    13 cycles       13 cycles       ``bench_llr_latency_max``
words per 100 cycles                  100          100             100             ``bench_words_per_100_cycles``
cells, sign-off's synthesis           40,947       41,676          41,676          ``synth_cells``
registers                             4,768        4,808           4,808           ``registers``
cells placed, tree and repair         48,073       48,407          48,407          ``placed_cells``
utilization, cells and macros         43.5%        43.7%           43.7%           ``utilisation_pct``
power, workload at the period         84.3 mW      94.6 mW         85.2 mW         ``power_mw``
workload energy                       6,915 nJ     6,988 nJ        6,988 nJ        ``workload_energy_nj``
static drop, worst rail               0.069%       0.046%          0.041%          ``ir_drop_pct``
wire length                           2.566 m      2.562 m         2.562 m         ``wire_length_um``
====================================  ===========  ==============  ==============  ==============================

Release 1.3's cell count is that of sign-off's synthesis of the patched RTL;
its placed cells include the ECO's. The workload's energy is nearly the
same, so the power rises with the clock; its drop's worst point moved from
a clock buffer at (1,610.4, 801.9) um to logic at (1,848.5, 1,095.8) um on
``VDD``.

Slack by class
--------------

``make path-classes`` lists the worst setup path into every endpoint at the
slow corner within 2.5 ns, on sign-off's parasitics and the functional
constraints, and groups them by the units of start and end point. Release
2.0's list was read from run 22's final database with the grade's
parasitics at 9 ns; release 1.3's from run 17's ECO database
(``eco/6_final.odb``) with that run's slow parasitics and the constraints
of commit 41ad967 at 10 ns (``PATHS_CONSTRAINTS``), and its worst class
reads +0.033 ns where sign-off read +0.034 ns. The grade has 1 ns less per
cycle, so a class that kept its logic loses about 1 ns.

::

       slack  ends  release 1.3  class (start unit -> end unit)
       0.334    47        0.683  port hdr_symbols -> u_ingress
       0.353     1        0.861  port hdr_symbols -> u_ingress.u_data_gate
       0.396    53        1.013  u_lane.u_lms -> u_lane.u_lms
       0.448    56        1.185  u_regs -> u_lane
       0.462    65        0.672  u_store -> u_lane.u_equalizer
       0.533   244        1.102  u_lane -> u_lane.u_demapper
       0.613    13        1.083  u_lane -> u_lane
       0.669    14        1.163  u_lane.u_noise -> u_lane
       0.694    29        0.810  top -> u_lane.u_equalizer
       0.744    80        1.341  u_lane.u_demapper -> u_lane.u_demapper
       1.013    36        1.906  u_lane.u_lms -> u_lane.u_noise
       1.118    95        1.284  u_lane.u_noise -> u_lane.u_noise
       1.584   113        1.663  u_packer -> u_packer
       1.710    28        2.338  port bin_valid -> u_ingress
          --    38        0.033  u_regs -> u_lane.u_noise

An excerpt of ``build/path_classes/classes_slow.txt``; "ends" counts release
2.0's endpoints within 2.5 ns, and "--" means no endpoint within it. The
three classes that the plan named moved as the changes meant:

* the floor (``u_regs -> u_lane.u_noise``, ``VAR_FLOOR`` to stage 9 in
  release 1.3, +0.033 ns at 10 ns) has no path within 2.5 ns at 9 ns: the
  register now feeds only each lane's copy, and the copy's path to stage 9
  lies in the noise unit's own class at +1.118 ns;
* the header select (``port hdr_symbols -> u_ingress``) went from +0.683
  to +0.334 ns with 1 ns less per cycle: taking table and length a cycle
  late gave 0.65 ns back, and what is left is the entry decision, which
  stays in the flag's cycle;
* the stage-3 bank select (``u_store -> u_lane.u_equalizer``) went from
  +0.672 to +0.462 ns, with one select register per lane.

Every other class lost between 0.08 and 0.9 ns with the shorter cycle, and
none was changed. The classes marked "--" in the column of release 1.3 but
listed at 9 ns, such as the reset synchronizer's release into the packer
(+1.371 ns) and the SRAMs' read data into the store (+1.697 ns), had more
than 2.5 ns at 10 ns.

What is signed off and what is open
-----------------------------------

Signed off: release 2.0, with ``SIGNOFF PASS`` under ``hussar_feq_111``
at 9 ns and under ``hussar_feq`` at 10 ns on one routed database, and with
every project check passing on it; the pin order is release 1.3's byte for
byte, and outline, pins and pin shapes are release 1.3's.

Open, and not bars of sign-off:

* the chip's global density minimums, pending under the density
  configuration;
* the clock balance, -0.092 ns at the slow corner against its bound of
  0.1 ns;
* sign-off's own RTL comparison rests 532 of 16,048 compare points on
  random cycles, where the project's equivalence check is a full proof;
* the fill's capacitance, which the views leave out and ``make
  fill-timing`` estimates;
* three mutants of sign-off's draw survive: the two of release 1.2, and one
  in the floor's normalization (bit 7 of the divisor's arm for an even
  leading bit held at 1), which no floor of release 2.0's cases could
  show (*Hussar-FEQ verification*, limits of the checks). The commit
  after the release adds four floors to run ``arith`` that test each bit
  of the normalized floor; sign-off's bench catches the mutant with them.
  They are not part of release 2.0's sign-off;
* the typical model is written and not compared with the block; the
  limits of the checks in *Hussar-FEQ verification* and the open items of
  *Hussar-FEQ integration*.

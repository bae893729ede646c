Release 2.2
===========

Release 2.2 gives both products room for a metal-only fix. The two-lane
block ``hussar_feq`` and the one-lane product ``hussar_feq_2k`` gain the
read-only register ``REVISION`` and spare cells spread over the core, and
no other function changes. One run signs off the two-lane block as the
speed grade at 9 ns (``hussar_feq_111``) and under its own limits at 10 ns
(``hussar_feq``) on one routed database, and the one-lane product at
10 ns. The figures come from run 29, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit c268abe into an
empty build folder. The release commit is the first commit that holds this
record. The commits between c268abe and it change only documents, records,
the tools' log excerpts, ``runs/signoff.csv`` (written by the run's
``--record``), the figures in the reasons of ``signoff/pending``, and the
pictures with the unit picture's script, which now draws the spare cells as
a class of their own and changes only the unit pictures.

What changed since release 2.1
------------------------------

* Function: ``REVISION`` at 0x002C reads ``METAL_REV`` = 0 in both
  products, and a write answers SLVERR and changes nothing (*Hussar-FEQ
  specification*, section Spare cells and metal revision). Each bit is a
  tie-high and tie-low pair behind ``feq_metal_const``, which synthesis
  keeps whole. ``make rtl-equivalence`` proves the two-lane RTL, with the
  REVISION read decode taken out by a patch, equal to release 2.1's RTL.
  The ``axi_tables`` run of both products reads, writes and reads the
  register again, and three REVISION faults are ``[[fault]]`` entries of
  both products.
* Layout: after the floorplan stage's own repairs, the flow drives each
  bit's gate input from a new pair ``revision_<b>_low`` /
  ``revision_<b>_high``, placed side by side next to the reading gate.
  Before detailed placement, spare clusters of 4 scan flops, 12 gates and
  5 tie cells go on a grid of at most 225 um over the standard-cell area,
  and clusters are added until every logic cell has 8 spare flops and 24
  spare gates within 250 um of routed length. Spare and revision cells are
  fixed and kept from every later repair, the spare flops from the clock
  tree on. The placement repair runs again for the reset tree, which the
  spare flops join.
* Clocks: the spare flops are sinks of the ungated ``clk`` tree and
  lengthen it by about 0.3 ns in the two-lane block, so its ``cfg_clk``
  delay chain has twelve stages in place of ten. The chain now stands at
  the ``cfg_clk`` pin (below, Run 28).
* Checks: the floorplan check of CI holds the spare rules and the revision
  pairs, and ``make spare-checks`` breaks each rule in a copy of the placed
  database and must see the check fail on it (CI, both products). The
  views gain the spare-cell list and the revision list of each product,
  with their checksums, and ``make size-case`` gives the slack of each
  unit's registers against the hops of a fix.
* Sign-off configuration: three ``[[fault]]`` entries per product for the
  REVISION faults. No structure allowance was added: sign-off's structure
  check judges constant outputs at the block's ports, so it finds neither
  the open outputs of the spare cells nor the unused tie-high of a pair,
  and an allowance that names them fails as matching no finding (seen with
  ``spare_*`` and ``revision_*_high`` on run 27's database under the
  speed grade's limits, ``--only structure``).

Runs 27 and 28
--------------

Run 27 was the trial of the flow from the working tree. Both products
placed with CI's steps and passed the floorplan check, the spare checks,
the early sign-off, the placed equivalence and the scan shift. Two findings
changed the flow before the release runs:

* The netlist reader of sign-off refused the first placed netlist, since
  each tie net of a cluster had the name of its tie cell
  (``spare_000_tie0``). The nets are now ``spare_<cluster>_tied<index>``.
  With that, sign-off's ``structure``, ``equiv`` and ``rtl`` checks passed
  on the two-lane block after its clock tree, spare cells included.
* The spare flops spread the ``clk`` tree over the whole core. In the
  two-lane block the tree step read 5,116 sinks against 4,632 in run 26,
  214.3 mm of tree wire against 172.8 mm, and a mean register arrival of
  2.297 ns against 1.978 ns at the slow corner. With ten stages the
  ``cfg_clk`` chain left a gap of 0.348 ns (late) and 0.225 ns (early).
  Trees with twelve and thirteen stages estimated cfg_clk 0.093 ns and
  0.127 ns early, and 0.035 ns late and 0.078 ns early. Run 26's routed
  clock report read cfg_clk 0.052 ns (slow) and 0.061 ns (fast) later
  against clk than its estimate, so twelve stages were taken. The one-lane
  product kept ten (estimate -0.036 / 0.038 ns).

Run 28 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 779d5a3. It ended ``SIGNOFF PASS`` under ``hussar_feq_111``
(setup +0.381 ns at 9 ns), ``hussar_feq`` and ``hussar_feq_2k`` (+1.156
ns), the clock
balance passed on both products (two-lane +0.006 / -0.020 / -0.011 ns,
one-lane +0.045 / +0.003 / -0.003 ns), and every project check passed but
one. The one-lane product's Liberty check at the slow corner failed with
115 findings: the model read every check of a ``cfg_clk`` port up to
0.0126 ns optimistic against the block, over the check's 0.01 ns
(``s_axi_arvalid`` setup +0.0125 ns, ``s_axi_arready`` hold +0.0124 ns).
The failure stopped the product's target before its density run and its
fill timing.

The cause was the place of the ``cfg_clk`` chain. The repair after the tree
put it at the place of the first load of the ``cfg_clk`` net, which is the
tree root that the tree builder places. In run 26 that root stood beside
the pin. In run 28 the one-lane product's root stood at (373, 790) um, 540
um of wire from the pin at (0, 954), so the pin drove 50 fF with a 0.104 ns
slew (run 26: 0.037 ns), and the model writer's arcs missed part of that
wire's effect on the chain's first stage. Commit c268abe puts the chain at
the pin, clamped into the core. On run 28's placed one-lane product the
tree step then put the first stage at (10.08, 945) um with the gap at
-0.035 / 0.035 ns. Run 29 was built from that commit.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout c268abe
    mkdir -p /var/cache/hussar_feq/run29/build && ln -s /var/cache/hussar_feq/run29/build build
    make -j2 signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. Each product ran ``make
signoff-design`` in order, as in release 2.1, with the spare cells and
revision pairs placed in the placement stage and the floorplan check
holding their rules. The two products ran side by side, and their four
sign-off runs and two density runs held a lock in turn. The run took
143 minutes (from 06:09 to 08:32) and ended with exit status 0.
``--record`` wrote the figures of all three levels into
``runs/signoff.csv``.

The two-lane block's routed layout of run 29, from ``make final-picture``:

.. image:: ../doc/images/hussar_feq_routed_2_2.png
   :alt: routed layout of run 29 with the six SRAMs in two rows at the top, the logic below them and the pins on the south and west edges

Sign-off
--------

::

    SIGNOFF PASS hussar_feq_111: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq_2k: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_2k_density (not signed off): 0 passed; open: drc; not run: ...
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: ...

The first two lines are the grade and the block on one routed database,
netlist, DEF and GDS; the third is the one-lane product. The last two are
the kit's density deck on each filled GDS, whose only open items are the
pending global minimums of Activ and TopMetal2. No window of 800 um and no
maximum fails on any layer of either product:

=========  ===============  ===============
Layer      Two-lane block   One-lane product
=========  ===============  ===============
Activ      32.05% (open)    31.99% (open)
GatPoly    26.73%           26.80%
Metal1     44.01%           44.26%
Metal2     35.39%           35.31%
Metal3     36.13%           36.18%
Metal4     38.59%           38.79%
Metal5     41.10%           41.32%
TopMetal1  31.65%           31.41%
TopMetal2  0.00% (open)     0.00% (open)
=========  ===============  ===============

Project checks
--------------

The two-lane block:

::

    fill check: PASS, 1820021 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    XCHECK PASS
    rtl-equivalence: the two-lane RTL without REVISION equals release ae87007's
    utilization 44.3 %, of which spare and revision cells 1.06 %; cell density outside the macros 22.1 %
    floorplan check: 0 faults
    utilization 44.9 %, cell density outside the macros 23.0 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 35.2 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.005 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.028 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.018 ns, bound 0.100 ns, corner fast
    SDC PASS build/views/hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS build/views/hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3, 144 straps of VDD, VSS on TopMetal1
    footprint: 320 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

The one-lane product:

::

    fill check: PASS, 967136 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    XCHECK PASS
    utilization 43.8 %, of which spare and revision cells 1.11 %; cell density outside the macros 22.8 %
    floorplan check: 0 faults
    utilization 44.3 %, cell density outside the macros 23.5 %
    port stubs: 301 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    SCAN PASS 5 chains, 3329 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk +0.040 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk +0.000 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.005 ns, bound 0.100 ns, corner fast
    SDC PASS build/hussar_feq_2k/views/hussar_feq_2k.sdc: 2 clocks, 606 port delays on 303 ports as budgeted
    LEF PASS build/hussar_feq_2k/views/hussar_feq_2k.lef: outline 1998.24 x 1262.52 um, 306 signal pins on Metal2, Metal3, 104 straps of VDD, VSS on TopMetal1
    footprint: 289 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

For both products the routed netlist, spare cells and revision pairs
included, was proved equivalent to the RTL (a full proof, ``make
equivalence-final``), and for the two-lane block the current RTL's netlist,
with the ``REVISION`` read decode taken out, was proved equivalent to the
copy's RTL and to release 2.1's RTL (``make rtl-equivalence``). The
four-state check passed on each top. The footprint references are those of
release 2.1: release 1.3's LEF for the two-lane block, whose outline, pins,
pin shapes and pin order releases 2.0 and 2.1 kept byte for byte, and run
24's for the one-lane product, which release 2.1 kept. The pin order files
of run 29 are byte for byte those of release 2.1 (``fb80efae...`` and
``1029dec5...``).

The fill's estimate, slow corner setup and fast corner hold in the
functional mode, in ns (``make fill-timing``, ``fill_timing/check.txt``):

==============================  =========  =========  =========  =========
Product                         Setup      Setup      Hold       Hold
                                without    with       without    with
==============================  =========  =========  =========  =========
two-lane block at 9 ns          +0.367     +0.293     +0.065     +0.062
one-lane product at 10 ns       +1.085     +0.983     +0.065     +0.068
==============================  =========  =========  =========  =========

The shift mode at the slow corner loses 0.141 ns of +26.151 ns in the
two-lane block and 0.129 ns of +25.032 ns in the one-lane product.

Spare cells and revision pairs
------------------------------

From the floorplan check of run 29 (``3_check_floorplan.txt``), both
products with 0 faults:

=================================  ===================  ===================
Figure                             Two-lane block       One-lane product
=================================  ===================  ===================
clusters (on the grid, added)      121 (102, 19)        66 (56, 10)
spare cells                        2,541, 49,617 um2    1,386, 27,064 um2
spare flops, outside the chains    484                  264
revision cells                     16, 116 um2          16, 116 um2
design cells at placement          46,784               24,600
utilization at placement           44.3% (spares 1.06)  43.8% (spares 1.11)
worst logic cell of the pitch      ``_37337_``: 8       ``_19077_``: 8
rule                               flops, 24 gates      flops, 24 gates
most inputs on one tie cell        8                    8
=================================  ===================  ===================

Every cluster has 4 ``sg13g2_sdfrbpq_1``, 2 ``sg13g2_inv_1``, 3
``sg13g2_nand2_1``, 3 ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_8``, and 5
``sg13g2_tielo``. The pairs of each product stand in one row next to the
read multiplexer of ``u_regs``, each low cell driving its bit's net. CI's
``make spare-checks`` broke each rule in a copy of the placed database of
both products and saw the check fail with that rule's line, 12 cases of 12
as expected (run 27, and CI on commit c268abe). The views' lists hold every spare cell and both
cells of each pair (2,541 and 1,386 spare lines, 8 revision lines
each).

The spare flops get their clock from the ``clk`` tree, so the tree now
reaches every corner of the core:

=================================  =========  =========  =========  =========
Figure, slow corner                Two-lane   Two-lane   One-lane   One-lane
                                   2.1        2.2        2.1        2.2
=================================  =========  =========  =========  =========
clock latency (ns)                 1.939      2.128      1.717      1.741
clock skew (ns)                    0.178      0.295      0.104      0.189
clock power, workload (mW)         9.78       11.69      4.55       5.78
=================================  =========  =========  =========  =========

(sign-off's ``clock_latency_ns``, ``clock_skew_ns`` and ``clock_power_mw``;
the two-lane block at 9 ns.)

Two-lane block: release 2.1 and release 2.2
-------------------------------------------

Release 2.1 is run 26 and release 2.2 run 29, each read from its sign-off
reports by figure name. Cells are sign-off's ``placed_cells``, with the
spare and revision cells of the views' lists apart.

====================================  ===========  ===========  ===========  ===========  ==========================================
Figure                                2.1, 9 ns    2.2, 9 ns    2.1, 10 ns   2.2, 10 ns   Figure or check
====================================  ===========  ===========  ===========  ===========  ==========================================
setup, slow corner                    +0.196 ns    +0.365 ns    +1.196 ns    +1.365 ns    ``setup_slack_ns``
hold, fast corner                     +0.049 ns    +0.065 ns    +0.049 ns    +0.065 ns    ``hold_slack_ns``
scan shift, slow corner               +26.32 ns    +26.15 ns    +26.32 ns    +26.15 ns    ``setup_slack_shift_slow_1p08V_125C_ns``
power, workload                       93.5 mW      97.8 mW      84.1 mW      88.0 mW       ``power_mw``
static drop                           0.056%       0.060%       0.051%       0.054%       ``ir_drop_pct``
cells, synthesis                      41,809       41,791       41,809       41,791       ``synth_cells``
cells, placed                         48,295       51,895       48,295       51,895       ``placed_cells``
of which spare and revision           --           2,557        --           2,557        views' lists
registers, design                     4,808        4,808        4,808        4,808        ``registers``
spare flops                           --           484          --           484          views' spare list
utilization                           43.7%        44.9%        43.7%        44.9%        ``utilisation_pct``, spares included
wire length                           2.510 m      2.569 m      2.510 m      2.569 m      ``wire_length_um``
====================================  ===========  ===========  ===========  ===========  ==========================================

Utilization stays under the specification's 45% with 0.09 points to
spare. The spare and revision cells take 1.06 points, the reset tree's
repair buffers and the longer clock tree the rest of the 1.26-point rise.
Power rises by 4.3 mW at 9 ns, 1.9 mW of it in the clock tree that now
drives the spare flops.

Setup at 9 ns against run 26
----------------------------

Setup at 9 ns rose from +0.196 ns to +0.365 ns, and the worst path changed.
Both endpoints were timed again on both runs' sign-off inputs (routed
database, sign-off's slow-corner parasitics, functional constraints at
9 ns):

==================================================  ===========  ===========
Path from ``hdr_symbols[2]``                        Run 26       Run 29
==================================================  ===========  ===========
to ``u_ingress.skid_table_held[1]``                 +0.198 ns    +0.620 ns
to ``u_ingress.segment_left_held[9]``               +0.292 ns    +0.366 ns
==================================================  ===========  ===========

Run 26's worst path carried a hold-repair delay cell (``hold9889``,
0.333 ns) in front of ``skid_table_held[1]``; run 29's tree and hold repair
put none there, so that path gained 0.422 ns. The new worst path into
``segment_left_held[9]`` is the same header decision. Its port budget
counts from the mean clock arrival, which the spare flops moved 0.28 ns
later, and its capture clock moved 0.29 ns later with it; its data path is
0.09 ns shorter (2.244 ns against 2.331 ns from the pin), which leaves it
0.07 ns better than in run 26.

One-lane product: release 2.1 and release 2.2
---------------------------------------------

==================================  ============  ============  ==========================================
Figure                              Release 2.1   Release 2.2   Figure or check
==================================  ============  ============  ==========================================
setup, slow corner                  +1.278 ns     +1.085 ns     ``setup_slack_ns``
hold, fast corner                   +0.055 ns     +0.065 ns     ``hold_slack_ns``
scan shift, slow corner             +26.20 ns     +25.03 ns     ``setup_slack_shift_slow_1p08V_125C_ns``
power, workload                     43.4 mW       45.7 mW       ``power_mw``
static drop                         0.040%        0.042%        ``ir_drop_pct``
cells, synthesis                    21,753        21,725        ``synth_cells``
cells, placed                       25,250        26,803        ``placed_cells``
of which spare and revision         --            1,402         views' lists
registers, design                   2,837         2,837         ``registers``
spare flops                         --            264           views' spare list
utilization                         43.1%         44.3%         ``utilisation_pct``, spares included
wire length                         1.220 m       1.286 m       ``wire_length_um``
==================================  ============  ============  ==========================================

Setup fell by 0.193 ns, and the worst path is new: from
``u_lms.er[1]`` to ``u_lms.s7_gradient_i[17]`` in the lane's LMS unit
(+1.448 ns in run 26, +1.085 ns in run 29, timed again on both runs'
sign-off inputs). Its data path is 0.243 ns longer (8.120 ns against
7.877 ns from the launching clock pin): synthesis, run again on the
changed RTL, mapped the path with 29 gates where run 26 had 39, and slower
ones. The clock takes the rest: the launch
clock arrives 0.017 ns later and the capture clock 0.059 ns earlier, and
the common part of the two clock paths is shorter, which gives 0.037 ns
less of pessimism back. Run 26's worst path, from ``hdr_symbols[6]`` into
``u_ingress.segment_left_held[9]``, leaves the ingress's worst register at
+1.186 ns in run 29 (``make size-case``).

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/`` and ``build/hussar_feq_2k/views/`` from each final
database and its sign-off parasitics. Release 2.2 adds the spare-cell list
and the revision list to each product's views and to its checksums. Their
checksums (``SHA256SUMS``), the two-lane block's first:

::

    20f85103d82986e80eecc144cc362086c5a4c2ab82c255a6009bb556bf655115  hussar_feq.gds
    30134589547ed7ecaf1c40725a009aa999ab006ada0992c762ff66cdc8ddba62  hussar_feq.lef
    99954e56049670ad56916c38a12c4379ad4115ffe9778bf86a97278b905ce779  hussar_feq.v
    b955c2731079a4e8cc80e177f51c0fdfa1e9136968c4c737020f51a78220c4ea  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    3e1db6946f8567a9021848dc1778bfc139d53e0f04a0c40a1a81dd4a8ead9efe  hussar_feq_slow.lib
    d326bf46daa4fd3257ccf5fd2642d7835e6708c78b74950e5fab30a312a60cf4  hussar_feq_slow.spef
    7f98d71cd59f3489c2608bbdef64c0a5fcefe6fec3129d1daaca599fb52c3729  hussar_feq_typ.lib
    cdc1157c9266c6113d6fbaa85f0d1287faad4be7710bff4d5c9a71a745a22c58  hussar_feq_typ.spef
    1c89d7023aff2299e53bc8c025d51a8a869b9adf08973309e83c13885d5c5905  hussar_feq_fast.lib
    e4e19197ef16cbc01181b5850a7ea3c6186d9d3fc57e604a530c13419c61eab6  hussar_feq_fast.spef
    53e1af41977d9df66ed37315f3df5527cc1ff5c6b224e20b6e23d304ed82f180  hussar_feq_spares.csv
    5a79e25b3208b0eb968d9c56d200303513b8167059f63fad52efebb170d156c9  hussar_feq_revision.csv

    d5d176ff887f34988a67b4c6cc0952932f276b3a792ce34b01bc25a943f1686b  hussar_feq_2k.gds
    b71bb4ba75f9c72b881ca2cb3dcd2569888be88d663863baf6fc86dec13b6dd8  hussar_feq_2k.lef
    20962146a2a32b8b2c4d4f2d50936de579ed94fb9f4debeead02e9c63419eb9f  hussar_feq_2k.v
    e7d2cec0b57924e45f07d1bca4a5060a6d292324a25fa0719c23596230c9b31f  hussar_feq_2k.sdc
    1029dec5aec415b225fa51395187396d7289c663f245cf5de4e4f840845bbbfb  hussar_feq_2k_pins.csv
    f42caf1d332453a62c6d75ad471e80e5f26a85614c8e7ad468bb443dcb7e2345  hussar_feq_2k_slow.lib
    cb23a8e3cfe643a222443366074108f96e5f90c5464c86ef03bae271492bb3bb  hussar_feq_2k_slow.spef
    730eb941ee9ac8118477267e0454ec2cef6b74b025a6552c16fab5ffee28bbb3  hussar_feq_2k_typ.lib
    25479c9e84fb2992922fc1332af8cbf551c0c1c74b65a1437542661dc2f4b132  hussar_feq_2k_typ.spef
    ead2dbf80b6394270803ecccceafb571eaf840328333edfc721c045c3f0790d6  hussar_feq_2k_fast.lib
    0014585fd5569099aa41e0c729ba4921e677d50f6f50c6d9a76a22b589f4fdf1  hussar_feq_2k_fast.spef
    00d350fa5232797a808589922ab5bdc525aaafaae95409f9d40c402321fcefd6  hussar_feq_2k_spares.csv
    48a03139a9e87f22d32b3064bab0d03474095ca45b80a34c983f7366d7b76da1  hussar_feq_2k_revision.csv

The pin order files are byte for byte release 2.1's (and the footprint
checks found the outline, pins, pin shapes and pin order equal to the
references). The LEFs differ from release 2.1's in the antenna figures of
the pins and in the obstructions that the new routing makes; the netlists,
models, SPEF files and GDS are new. Against the block as sign-off timed
it, the models read at most +0.0094 (``bin_i[16]`` setup, slow corner) ns optimistic in the two-lane block
and +0.0046 ns in the one-lane product (``scan_in[3]`` setup, slow corner),
under the check's 0.01 ns (``views/checks/liberty_slow.txt`` and
``liberty_fast.txt``).

Size case
---------

``make size-case`` and ``make DESIGN=hussar_feq_2k size-case`` on run 29
gave the tables of the specification, section Size case. No unit of either
product lacks one hop (0.4 ns) on most of its registers. The two-lane
block has 3 registers below one hop at 9 ns (2 in the ingress on
``hdr_symbols``, 1 in lane 0's LMS) and 74 below two; the one-lane product
has none below two hops at 10 ns, its worst register at +1.085 ns.

What failed and what is open
----------------------------

* Run 28 failed the one-lane product's Liberty check at the slow corner
  and did not run that product's density and fill timing (section Runs 27
  and 28). Run 29 passed every check.
* The chip's global density minimums of Activ and TopMetal2 stay pending
  (``AFil.g``, ``TM2.c``) under both density configurations, with the
  figures above.
* Sign-off's own RTL comparison rests 530 of 16,048 compare points
  (two-lane) and 265 of 9,405 (one-lane) on random cycles; the project's
  equivalence check is a full proof.
* Sign-off's structure check finds neither the spare cells' open outputs
  nor the unused cell of a revision pair, so no allowance names them; the
  floorplan check holds their rules instead.
* No metal-only change was made or timed here. The size case is read from
  slack; the first fix will be built on run 29's routed database and signed
  off at all three levels on its own.
* The spare flops are in no scan chain, so a register built on one in a
  fix is not covered by scan, and the scan checks leave them out by name.
* Not run in this release: the typical-corner models are not compared, the
  shift mode has no model, and the fill's capacitance in the views is the
  estimate of ``make fill-timing`` only.

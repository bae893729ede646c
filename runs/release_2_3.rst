Release 2.3
===========

Release 2.3 mends two faults of release 2.2's RTL, which both products
share, and signs off both products again at every level. In both products
a flush that finds no segment open now clears ``STATUS.CUR_VALID``, and in
the one-lane product an end before a beat now travels with that beat, so
that every carrier of a gap-free 12-bit stream leaves within 14 cycles
across segment ends. The figures come from run 35, ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3a7a786 into an
empty build folder. The release commit is the first commit that holds this
record. The commits between 3a7a786 and it change only documents, records,
the tools' log excerpts, ``runs/signoff.csv`` (written by the run's
``--record``), the figures in the reasons of ``signoff/pending`` and the
pictures.

The one-lane product misses the requirements' bound of 14 cycles after an
input gap, which no RTL with full 24-LLR words can meet at one lane, and
its project check ``make DESIGN=hussar_feq_2k latency-bound`` fails with
17 cycles. The miss is listed in ``signoff/pending`` under
``latency_bound_2k``. Sign-off's command passes the product, but with one
of the project's scripts failing the product is not signed off in the
requirements' sense.

What changed since release 2.2
------------------------------

* Idle flush, both products. After the last symbol of a frame had ended,
  ``STATUS`` kept ``CUR_VALID``, and a flush with no segment open was
  acknowledged without clearing it. A write to that table answered SLVERR
  until a core reset, which clears every table. ``feq_ingress`` now clears
  ``cur_valid`` on that flush too. Tables are read only by a beat whose
  carrier is a multiple of 8, and a symbol's last beat never is one, so a
  beat that waits in the skid after its segment ended needs no table and
  the flush need not wait for it. ``make rtl-equivalence`` proves the
  two-lane RTL, with this change taken out by
  ``tests/equivalence/idle_flush.patch``, equal to release 2.2's RTL.
* End before a beat, one-lane product. An end before a beat (a header or
  select start that ends an open segment, a payload start that cuts a
  header, a flush acting in the beat's cycle) entered stage 1 as a bubble,
  and the beat followed a cycle later, so its carrier left after 15
  cycles. At one lane the end now enters with the beat, and the packer
  closes the old word at the fill position and places the beat's LLRs from
  position 0 in the same slot. A one-lane beat brings at most 12 LLRs, so
  only one word forms. The bubble stays for a flush without a beat, a
  stalled pipeline, the held beat after a short symbol, and in the
  two-lane block, whose 24 new LLRs would form a second word. The new
  registers are built only at one lane.
* Tests. ``frame_ends`` of both products ends with idle flushes after a
  header and after a payload, each followed by a ``STATUS`` read with
  ``CUR_VALID`` low and an OKAY write to the table that was refused before
  the flush. One-lane word lines gain a bound flag, which the one-lane
  testbench checks against 14 cycles from its own record of transfer
  cycles, and the last stretch of ``gap`` runs the five kinds of end
  before a beat with every word flagged. Before the mend the benches
  failed at the ``STATUS`` read (0x51 against 0x01) and with carrier 0 at
  15 cycles; after it both pass 16 of 16.
* Latency check. ``make DESIGN=hussar_feq_2k latency-bound`` holds every
  carrier to 14 with input gaps and ends before beats, and its miss is
  listed (above). CI runs it and counts it as open.
* Layout. A buffer ``clk_port_buffer`` (``sg13g2_buf_8``) stands at the
  ``clk`` pin of both products and drives the wire to the tree's root
  (section Runs 30 to 34). The ``cfg_clk`` chains keep twelve and ten
  stages.

Runs 30 to 34
-------------

Run 30 was the trial of the mended RTL: both products from a clean clone of
commit 2e73491 through synthesis, placement, the tree, routing and the GDS
(``make finish``), with no sign-off. The flow read the routed two-lane block
at +0.401 ns setup and +0.043 ns hold at 9 ns, and the one-lane product at
+1.321 ns and +0.061 ns at 10 ns, and detailed routing ended clean in both.
Its two-lane block was later rebuilt from the tree stage on with eleven
``cfg_clk`` stages (below).

Run 31 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 1986b38. The two-lane block stopped at its clock report:

::

    clk      registers    5130   1.974   2.102   2.258   0.284   1.875   2.371
    cfg_clk  registers     182   2.213   2.220   2.226   0.012   2.103   2.337
    clock balance FAIL: cfg_clk minus clk +0.118 ns, bound 0.100 ns, corner slow

(typical +0.034 ns, fast +0.016 ns). Against run 29 at the slow corner
the mean ``clk`` arrival was 0.041 ns earlier (2.102 against 2.143 ns) and
the ``cfg_clk`` one 0.082 ns later behind the same twelve stages, and a
stage adds about 0.12 ns there. Run 30's two-lane placement, rebuilt
from the tree stage with eleven stages, read +0.002 / -0.035 / -0.029 ns
(commit e845110). The one-lane product of run 31 went on and signed off,
``SIGNOFF PASS hussar_feq_2k: 30 passed`` (setup +1.260 ns, hold
+0.049 ns), but its Liberty check failed at both corners:

::

    liberty slow: setup bin_header: model 3.0052, block 2.9827, optimistic by 0.0225 ns
    liberty slow: hold llr_data[21]: model 0.4624, block 0.4406, optimistic by 0.0218 ns
    LIBERTY FAIL slow: 185 findings
    LIBERTY FAIL fast: 176 findings

Every finding was a ``clk`` port check, optimistic by 0.021 to 0.023 ns.
The ``clk`` pin at (0, 947) um drove 779 um of wire to the tree's root
inverter ``clkbuf_0_clk`` at (690, 862) um and nothing else, the case that
run 28 met on ``cfg_clk``: the model writer misses part of a long port
stub's effect. Run 32, ``make -j2 signoff`` on e845110, would have repeated
that failure and was stopped by hand.

Commit f543b5c puts ``clk_port_buffer`` (``sg13g2_buf_8``) at the ``clk``
pin after the tree, kept from repair, so that the pin drives a short stub
and the buffer drives the wire to the root. Run 33 tried it from the
working tree on e845110: both products from synthesis to the GDS, the
clock report, sign-off's timing groups alone (``--only
corners,parasitics,slack,clocks``), the views and the Liberty check. The
buffer shortened the two-lane ``clk`` arrival by about 0.05 ns at the slow
corner and left the one-lane one about as it was:

=====================  ==============  ==============================  ===================
Product                Chain stages    cfg_clk minus clk (ns),         Liberty, most
                                       slow / typ / fast               optimistic (ns)
=====================  ==============  ==============================  ===================
two-lane, run 31       12, no buffer   +0.118 / +0.034 / +0.016        not run
two-lane, run 30       11, no buffer   +0.002 / -0.035 / -0.029        not run
two-lane, run 33       12, buffer      +0.072 / +0.003 / -0.008        +0.0020 / +0.0012
one-lane, run 31       10, no buffer   -0.044 / -0.013 / +0.034        +0.0226 (FAIL)
one-lane, run 33       11, buffer      +0.098 / +0.074 / +0.084        +0.0018 / +0.0015
one-lane, run 33       10, buffer      -0.043 / -0.016 / +0.023        +0.0017 / +0.0015
=====================  ==============  ==============================  ===================

Run 33's sign-off timing read +0.410 ns setup and +0.087 ns hold for the
two-lane block at 9 ns, and +1.269 ns and +0.071 ns for the one-lane
product. The chains therefore keep release 2.2's twelve and ten stages.

Run 34 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of f543b5c. Every stage gave run 33's figures, and the one-lane product
passed everything: ``SIGNOFF PASS hussar_feq_2k: 30 passed``, the Liberty
check at both corners and every project check but the latency check,
which is open. The two-lane block's sign-off under ``hussar_feq_111``
ended with one error:

::

    ERROR faults       12 of 13 items passed, 149 s
            error second_row_r0: the fault's build failed, which is no catch
    SIGNOFF FAIL hussar_feq_111 (not signed off): 29 passed; failed: faults

The planted fault ``second_row_r0`` turns the second macro row to R0 and
expected ``make check-floorplan`` on the placed copy to say so. The copy's
``make place`` stopped first: with the row turned, the timing-driven global
placement put ``scan_en`` behind an ``sg13g2_inv_8`` of its own repair,
and the port-buffer step found no buffer on ``scan_en``. With inverters
accepted there (tried by hand, not kept), the detailed placement's check
then stopped on ``llr_data[79]``'s buffer 42 um from its pin. Both stops
are the placement's own checks, and whether they occur depends on where the
placer puts cells; release 2.2's copy had placed without either. Commit
3a7a786 moves the macro rules into ``flow/macro_rules.tcl``, which the
floorplan check sources as before, adds ``make check-macros`` to run them
on the floorplan alone, and builds the fault only to the floorplan. On the
patched floorplan ``make check-macros`` reports ``u_bank2``, ``u_table1``
and ``u_bank3`` as R0, not MX, and sign-off's faults check on run 33's
build passed 13 of 13. No layout script changed, so run 35 rebuilt run
34's layout.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout 3a7a786
    mkdir -p /var/cache/hussar_feq/run35/build && ln -s /var/cache/hussar_feq/run35/build build
    make -j2 signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. The run took 164 minutes (from
19:59 to 22:43) and ended with exit status 0. ``--record`` wrote the
figures of all three levels into ``runs/signoff.csv``.

The two-lane block's routed layout of run 35, from ``make final-picture``:

.. image:: ../doc/images/hussar_feq_routed_2_3.png
   :alt: routed layout of run 35 with the six SRAMs in two rows at the top, the logic below them and the pins on the south and west edges

Sign-off
--------

::

    SIGNOFF PASS hussar_feq_111: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hussar_feq_2k: 30 passed; not applicable: frozen, rebuilt, levels, record

The first two lines are the grade and the block on one routed database,
netlist, DEF and GDS; the third is the one-lane product. The density
configurations of both products are open only on the pending global
minimums of Activ and TopMetal2, and no window of 800 um and no maximum
fails on any layer:

=========  ===============  ===============
Layer      Two-lane block   One-lane product
=========  ===============  ===============
Activ      32.07% (open)    32.00% (open)
GatPoly    26.75%           26.77%
Metal1     44.07%           44.28%
Metal2     35.40%           35.26%
Metal3     36.15%           36.03%
Metal4     38.60%           38.84%
Metal5     40.86%           41.28%
TopMetal1  31.65%           31.41%
TopMetal2  0.00% (open)     0.00% (open)
=========  ===============  ===============

Project checks
--------------

The two-lane block:

::

    fill check: PASS, 1809103 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    XCHECK PASS
    rtl-equivalence: the two-lane RTL without the idle flush's clear equals release f8fe378's
    utilization 44.4 %, of which spare and revision cells 1.10 %; cell density outside the macros 22.3 %
    utilization 44.9 %, cell density outside the macros 23.0 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk +0.072 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk +0.003 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.008 ns, bound 0.100 ns, corner fast
    SDC PASS build/views/hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS build/views/hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3, 144 straps of VDD, VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMe
    footprint: 317 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

The one-lane product:

::

    fill check: PASS, 964253 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    XCHECK PASS
    latency-bound: 10240 words, 6 carrier latencies over 14, worst 17 cycles (carrier 400)
    OPEN latency_bound_2k: worst carrier 17 cycles against the bound of 14, listed in signoff/pending
    utilization 43.9 %, of which spare and revision cells 1.12 %; cell density outside the macros 22.9 %
    utilization 44.5 %, cell density outside the macros 23.7 %
    port stubs: 301 ports each reach one cell within 40 um, the farthest 36.8 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    SCAN PASS 5 chains, 3339 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.043 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.016 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk +0.023 ns, bound 0.100 ns, corner fast
    SDC PASS build/hussar_feq_2k/views/hussar_feq_2k.sdc: 2 clocks, 606 port delays on 303 ports as budgeted
    LEF PASS build/hussar_feq_2k/views/hussar_feq_2k.lef: outline 1998.24 x 1262.52 um, 306 signal pins on Metal2, Metal3, 104 straps of VDD, VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Meta
    footprint: 280 pins with other antenna figures, 0 obstruction shapes added and 0 removed
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

For both products the routed netlist was proved equivalent to the RTL (a
full proof, ``make equivalence-final``), and for the two-lane block the
current RTL's netlist, with the idle flush's clear taken out, was proved
equivalent to the copy's RTL and to release 2.2's RTL (``make
rtl-equivalence``). The footprint references are those of release 2.2, and
the pin order files of run 35 are byte for byte those of releases 2.1 and
2.2 (``fb80efae...`` and ``1029dec5...``).

The fill's estimate, slow corner setup and fast corner hold in the
functional mode, in ns (``make fill-timing``, ``fill_timing/check.txt``):

==============================  =========  =========  =========  =========
Product                         Setup      Setup      Hold       Hold
                                without    with       without    with
==============================  =========  =========  =========  =========
two-lane block at 9 ns          +0.411     +0.373     +0.087     +0.091
one-lane product at 10 ns       +1.270     +1.219     +0.071     +0.094
==============================  =========  =========  =========  =========

Release 2.2 and release 2.3
---------------------------

Release 2.2 is run 29 and release 2.3 run 35, each read from its sign-off
reports by figure name. The two-lane block at 9 ns:

====================================  ===========  ===========  ==========================================
Figure                                2.2          2.3          Figure or check
====================================  ===========  ===========  ==========================================
setup, slow corner                    +0.365 ns    +0.410 ns    ``setup_slack_ns``
hold, fast corner                     +0.065 ns    +0.087 ns    ``hold_slack_ns``
scan shift, slow corner               +26.15 ns    +26.02 ns    ``setup_slack_shift_slow_1p08V_125C_ns``
power, workload                       97.8 mW      99.0 mW      ``power_mw``
static drop                           0.060%       0.058%       ``ir_drop_pct``
cells, synthesis                      41,791       41,874       ``synth_cells``
cells, placed                         51,895       51,541       ``placed_cells``
of which spare and revision           2,557        2,662        views' lists
registers, design                     4,808        4,808        ``registers``
spare flops                           484          504          views' spare list
utilization                           44.9%        44.9%        ``utilisation_pct``, spares included
wire length                           2.569 m      2.644 m      ``wire_length_um``
clock latency                         2.128 ns     2.200 ns     ``clock_latency_ns``
clock skew                            0.295 ns     0.274 ns     ``clock_skew_ns``
clock power, workload                 11.69 mW     12.34 mW     ``clock_power_mw``
====================================  ===========  ===========  ==========================================

The worst setup path at 9 ns runs from ``hdr_symbols[3]`` to
``u_ingress.bin_ready``, the skid's entry decision in the flag's cycle, at
+0.410 ns; release 2.2's worst, into ``segment_left_held[9]``, is
the same header decision. The one-lane product at 10 ns:

====================================  ===========  ===========  ==========================================
Figure                                2.2          2.3          Figure or check
====================================  ===========  ===========  ==========================================
setup, slow corner                    +1.085 ns    +1.269 ns    ``setup_slack_ns``
hold, fast corner                     +0.065 ns    +0.071 ns    ``hold_slack_ns``
scan shift, slow corner               +25.03 ns    +26.72 ns    ``setup_slack_shift_slow_1p08V_125C_ns``
power, workload                       45.7 mW      45.5 mW      ``power_mw``
static drop                           0.042%       0.045%       ``ir_drop_pct``
cells, synthesis                      21,725       21,835       ``synth_cells``
cells, placed                         26,803       27,080       ``placed_cells``
of which spare and revision           1,402        1,423        views' lists
registers, design                     2,837        2,848        ``registers``
spare flops                           264          268          views' spare list
utilization                           44.3%        44.5%        ``utilisation_pct``, spares included
wire length                           1.286 m      1.279 m      ``wire_length_um``
clock latency                         1.741 ns     1.764 ns     ``clock_latency_ns``
clock skew                            0.189 ns     0.163 ns     ``clock_skew_ns``
clock power, workload                 5.78 mW      5.29 mW      ``clock_power_mw``
====================================  ===========  ===========  ==========================================

The one-lane product has 11 registers more than release 2.2: the end that
travels with a beat (``end_with_beat`` in the ingress, a nine-stage pipe to
stage 10 and ``stage11_end_before`` in the packer). Its worst setup path is
the header decision from ``hdr_symbols[5]`` into
``u_ingress.segment_left_held[9]``, as in release 2.1.

Latency
-------

Sign-off's function checks read the one-lane workload at 50 words per 100
cycles and 14 cycles for even carriers and 13 for odd ones, and the
two-lane workload at 100 words per 100 cycles and 13 cycles, as in release
2.2. The last stretch of the one-lane ``gap`` run holds its 7,168 words to
the bound of 14 across five ends before a beat, and passes. ``make
DESIGN=hussar_feq_2k latency-bound`` in run 35:

::

    latency-bound: 10240 words, 6 carrier latencies over 14, worst 17 cycles (carrier 400)
    OPEN latency_bound_2k: worst carrier 17 cycles against the bound of 14, listed in signoff/pending

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/`` and ``build/hussar_feq_2k/views/``. Their checksums
(``SHA256SUMS``), the two-lane block's first:

::

    1a956cc5b44ef83c31ba8772ffe8de1fefad0ddc6c65d6e262f0616081e0aee3  hussar_feq.gds
    0e98c399a810dcb5d4e68ba06a7673cbc24fae2bf14691b1ac42094c3b4b86da  hussar_feq.lef
    2ecb3c5a11e89c40b46a4899fc1bf3a79ab92f040fbef1977f258e725a115e42  hussar_feq.v
    3c2ee090985765306ecfe2f097e40b7162cb3ccae5dadee2812092398907c8a7  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    aa474fb37deb5deee8e9dc8faac9e84a6485bb4f0e3c0e948d96bb2fc4101d1b  hussar_feq_slow.lib
    d925855fcf686e677d032dbee2dd5f8ed8a146855961da3e838f74ed31ce47cb  hussar_feq_slow.spef
    7ed45e32dcd585c5e7a7937de6c5996e6bb0962434d3acc4190734412931fc7a  hussar_feq_typ.lib
    acfdeea9d373fa9ee8a90f9944daf0586f0403fc0a76c17d545d5f6d581d31f8  hussar_feq_typ.spef
    95b3183a3a2a13b287d98aa4a458c2c393f2865b4fcedc3aea76fc9090088b78  hussar_feq_fast.lib
    b6135d46ad2bb23bd8e5388c7c33b8072c8270702e2b84aeea5d107eb39b9186  hussar_feq_fast.spef
    224c5fc16480a3e2f962aff0f2b34ceefbd89a4082dd0cb544b7d6af082b6681  hussar_feq_spares.csv
    fa6d00f8187a872c221f84b18d5846d188e42990007577f58b276374f37d6562  hussar_feq_revision.csv

    b6a1adaece1f55e9436b59f7e01600220564fbc04278c88761cb93f0e760da2e  hussar_feq_2k.gds
    e29b9231121b57cb802f74091fde4fd481d90bec04c28f8396c4a5126893e7d2  hussar_feq_2k.lef
    a8bba71aa83f2a5a70e9b76d2c02c4104a9f5e8e182da6f4632d3bc486b3285b  hussar_feq_2k.v
    7e19acd7aed044df83d651f64d90cbc0e5b4c59dd80c2808b14b1f183ee7d6b3  hussar_feq_2k.sdc
    1029dec5aec415b225fa51395187396d7289c663f245cf5de4e4f840845bbbfb  hussar_feq_2k_pins.csv
    cc58afb023554b4a47bc1c1873b6b258dff858776bdba64d9def3178dec42a80  hussar_feq_2k_slow.lib
    8e1afcd8a3fad301ef5d16816b19b9cee7d746303a2369c158a4fded3c2ed0d4  hussar_feq_2k_slow.spef
    6c9ee8cd2db3a1348673ca3892e8ab7031c6e1d013bd2cf27f706cff7bd4c07b  hussar_feq_2k_typ.lib
    22aaaab92aadffdd54ce560d51876a7b5dfa2a07d7aa85be139936bbf8a10c02  hussar_feq_2k_typ.spef
    bf3760204151de7dc28c5d1ae64d90b6fc802dc95fa5aaf913d2d4d3873314e3  hussar_feq_2k_fast.lib
    cd7f66bb07e5a5ed33c5cbe6bda13e678d25bd5d68191eedc6b5528ebbd56d12  hussar_feq_2k_fast.spef
    b9c5a85c3a558e3733f753d1f3b7e0b8b9fdaba26eebceab565e9cad531ac8b9  hussar_feq_2k_spares.csv
    fbdc9ecad074722352da71fe09e0866cfa10e51398b9f638129be50da3a9bb1a  hussar_feq_2k_revision.csv

Against the block as sign-off timed it, the models read at most
+0.0021 ns optimistic in the two-lane block and +0.0019 ns in the
one-lane product, under the check's 0.01 ns
(``views/checks/liberty_slow.txt`` and ``liberty_fast.txt``).

What failed and what is open
----------------------------

* Run 31 failed the two-lane clock balance (+0.118 ns at the slow corner)
  and the one-lane Liberty check (0.022 ns optimistic on the ``clk``
  ports); run 34 failed sign-off's faults check under ``hussar_feq_111``
  on the build of a planted fault (section Runs 30 to 34). Run 35 passed
  every check but the one-lane latency check.
* The one-lane product misses the requirements' bound of 14 cycles after
  an input gap (17 cycles after a gap of three), listed under
  ``latency_bound_2k``. It is not signed off in the requirements' sense.
* No testbench places a flush in the cycle of a symbol start, so the
  one-lane end that such a flush brings with its beat is not run.
* The chip's global density minimums of Activ and TopMetal2 stay pending
  under both density configurations, with the figures above.
* Sign-off's own RTL comparison rests 531 of 16,048 compare points
  (two-lane) and 265 of 9,438 (one-lane) on random cycles; the project's
  equivalence check is a full proof.
* Not run in this release: a metal-only fix, the typical-corner model
  comparison, a shift-mode model; the fill's capacitance in the views is
  the estimate of ``make fill-timing`` only.

Hand-off views
==============

The hand-off views were first rebuilt from the final database of run 11
(``6_final.odb``) and checked against its DEF, its GDS, the documents and
sign-off's timing of the same run; the sections from *Views* to *LEF check*
give that work. Section *Runs 13 and 14* gives what changed after it: the
views of run 14 take sign-off's own parasitics, every port buffer stands at
its pin, and the LEF obstructs TopMetal1 between the straps, where the fill
lies. ``make views`` writes every view in one folder, one timing corner to a
session, in about 10 s on four threads, and from run 14 ``make signoff``
runs it after the sign-off run, followed by ``make check-views``. The fill
stage was not yet in place for run 11, so those builds took the unfilled
GDS with ``VIEWS_GDS=$(RESULTS)/6_final.gds``. By default the target takes
``6_final_filled.gds`` and fails while that file is missing.

Views
-----

===========================  ===================================================
File                         Contents
===========================  ===================================================
``hussar_feq.gds``           layout, a copy of ``VIEWS_GDS``
``hussar_feq.lef``           abstract: signal pins, ``VDD`` and ``VSS`` straps as
                             pins, obstructions on Metal1 to Metal5
``hussar_feq_slow.lib``      timing model, slow corner
``hussar_feq_typ.lib``       timing model, typical corner
``hussar_feq_fast.lib``      timing model, fast corner
``hussar_feq.v``             netlist without the cells that have no signal pins
``hussar_feq_slow.spef``     parasitics, capacitance scaled by 1.12 (from run 14
                             sign-off's own)
``hussar_feq_typ.spef``      parasitics, nominal (as above)
``hussar_feq_fast.spef``     parasitics, capacitance scaled by 0.88 (as above)
``hussar_feq.sdc``           functional constraints in one file
``hussar_feq_pins.csv``      pin order with direction, edge, layer and centre
``SHA256SUMS``               checksum list of the eleven files above
===========================  ===================================================

``SHA256SUMS`` is written by ``sha256sum`` in the views folder, one line per
view with its name relative to the folder, so ``sha256sum -c SHA256SUMS``
verifies a copy. The target first deletes every view, then fails if any of
them is missing or empty after the sessions. This was seen once with an
empty file as ``VIEWS_GDS`` (``views: hussar_feq.gds is missing or empty``)
and once with the default GDS, which does not exist yet
(``views: no GDS at .../6_final_filled.gds``). Two builds of run 11 gave the
same checksums for every file.

The checks are ``make check-views`` (``check-sums``, ``check-sdc``,
``check-lef`` and ``check-liberty``), which read the views, the DEF, the
documents and sign-off's output by path. ``check-sums`` failed on a copy of
the views with one pin centre changed in the pin order
(``hussar_feq_pins.csv: FAILED``) and on a list with one line deleted.

Parasitics and timing models
----------------------------

Three faults of the earlier views script made the timing models optimistic
against sign-off, and all three were fixed in the views script:

* The database carries the flow's ``set_layer_rc`` cut resistances, 2 ohm
  for Via1 to Via4 where the kit's technology LEF gives 20. The resistance
  of every cut is now read from the technology LEF before extraction, as
  sign-off does.
* The three SPEF files carried the same nominal parasitics. Sign-off scales
  the capacitance to 1.12 at the slow corner and 0.88 at the fast corner,
  and the views now do the same through ``*C_UNIT``.
* The constraints were read before the parasitics, so each port budget's
  reference register was chosen on a layout without wires. They are now
  read after the SPEF, which is read a second time afterwards.

With the first two faults the mean ``clk`` arrival at the slow corner was
1.834 ns on the views' SPEF, against 1.975 ns on sign-off's, so the earlier
models carried a clock tree 0.14 ns faster than sign-off's. On the new SPEF
it is 1.992 ns.

A fourth fault lay in the model writer itself. Its clock-to-output tables
come out the same with and without ``set_timing_derate``, and the early
table (the group with an ``sdf_cond``) equals the late one to within
2 ps (``llr_data[106]``: 2.5908 and 2.5928 ns at the first index). Every
delay on those paths carries the same 5% derate, so the views script now
scales the early tables by 0.95 and the late ones by 1.05, with the factors
read from the constraints. It scales 680 tables per corner. The model came
out byte-identical with and without ``set_driving_cell`` in the
constraints.

Liberty check
-------------

``check-liberty`` times the block twice at each of the slow and the fast
corner, in sessions of OpenSTA. The block session reads the views' netlist
with the parasitics that sign-off extracted for that corner and
``constraints/func.sdc``. Sign-off lists only the worst path of each
endpoint, which covers every output but only 68 of the inputs for setup, so
the session gives the figures for every port. It agrees with sign-off to
within 0.0016 ns on every output and never exceeds sign-off's figure of an
input. The model session reads the corner's Liberty in a wrapper that
instantiates the block. The clocks, uncertainties, case analysis, drivers
and loads are the block's own. Each port budget takes the reference
register's arrival as a fixed offset, late for a maximum delay and early for
a minimum one, as the timer takes it in the block. The wrapper's clocks are
propagated, because with ideal clocks the timer moves every check of the
model by its clock tree delay (1.9 ns at the slow corner). The check fails
when the model's slack on any port exceeds the block's by more than
0.01 ns.

The largest differences, model slack minus block slack, in ns:

======  ======  ============================  ============================
Corner  Check   Earlier views script          Fixed views script
======  ======  ============================  ============================
slow    setup   +0.453 (``scan_out[1]``)      +0.024 (``scan_in[1]``)
slow    hold    +0.163 (``bin_pilot[1]``)     +0.052 (``s_axi_wdata[31]``)
fast    setup   +0.140 (``llr_data[48]``)     +0.011 (``scan_in[1]``)
fast    hold    +0.108 (``bin_index[8]``)     +0.025 (``s_axi_wdata[31]``)
slow    setup   -0.139 (``bin_i[10]``)        -0.049 (``bin_valid``)
slow    hold    -0.072 (``s_axi_wdata[11]``)  -0.054 (``s_axi_araddr[2]``)
======  ======  ============================  ============================

With the fixed script, 236 comparisons at the slow corner and 114 at the
fast corner are still optimistic by more than 0.01 ns, so ``check-liberty``
fails on run 11:

::

    liberty slow: hold s_axi_wdata[31]: model 0.6907, block 0.6387, optimistic by 0.0520 ns
    LIBERTY FAIL slow: 236 findings
    LIBERTY FAIL fast: 114 findings

Two experiments separate the causes of what remains. With the block timed
on the views' own SPEF instead of sign-off's, setup is optimistic by
0.005 ns at most, but hold at ``s_axi_wdata[31]`` is still optimistic by
0.053 ns. With the board-side driver replaced by an ideal 0.1 ns input
transition on both sides as well, the model matches the block to within
+0.001 ns on every port at both corners. The remaining differences
therefore have two causes:

* The views are extracted by the router's own extractor, sign-off by its
  own. On the same layout the router's extraction gives the short nets
  about 8% more capacitance (median over all nets) and the same
  resistance. This leaves setup at ``scan_in[1]`` 0.024 ns optimistic and
  the hold of the ``llr_data`` outputs up to 0.034 ns optimistic at the slow
  corner. The options of the extractor that were tried (coupling threshold,
  context depth, coupling reach) did not close the gap.
* The model gives each input one lumped capacitance. In the block the
  board-side driver drives the routed net to the port buffer, and on a
  long net that differs from a lumped load. The port buffer of
  ``s_axi_wdata[31]`` is placed 1.1 mm from its pin (0.18 pF), and 69 of
  the 166 inputs have more than 0.05 pF on their pins. The fix belongs to
  the layout: port buffers beside their pins, as the specification's Modes
  section states for every port.

The largest pessimistic difference, 0.069 ns of hold at
``s_axi_araddr[2]`` with ideal transitions, was not traced further.

The check was seen to fail on the views of the earlier script (382
findings at the slow corner, 380 at the fast corner).

SDC check
---------

The chip's SDC is the functional constraints in one file, with the
interface constraints in place of their ``source`` line and the helper that
finds the reference registers replaced by the registers it found in the
slow session (``u_store.gen_capture[2].word[19]$_DFF_PP0_/CLK`` for
``clk``, ``u_regs.table_data[23]$_DFFE_PP0P_/CLK`` for ``cfg_clk``).
``check-sdc`` runs it in a safe Tcl interpreter that records each command,
and compares the result with the budgets of *Hussar-FEQ interface*, section
Ports, the chain clocks of *Hussar-FEQ integration*, section Scan, the
functional clocks and case analysis of *Hussar-FEQ specification*, section
Modes, the 0.3 ns between the clocks of its section Clocks, and the
uncertainty, driver and load of the sign-off limits. It passes on the new
SDC:

::

    SDC PASS .../hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted

The earlier SDC, written by ``write_sdc``, had no ``source`` line and no
path, and every budget was present and equal to the interface document's.
It failed on its 166 inputs, which had no driving cell because it was
written from the copy of the constraints without ``set_driving_cell``. The
check also failed on ``constraints/func.sdc`` itself (its ``source`` lines),
on a copy with the header select budget at 5.0 ns, on one with 0.3 ns of
setup uncertainty from ``clk`` to ``cfg_clk``, on one with a reference
register that is not in the netlist, and on one with a ``source`` line in
front.

LEF check
---------

``check-lef`` reads the LEF, the DEF and the GDS (with the kit's stream
map) and the pin order. On run 11 it found one fault in the earlier LEF:

::

    lef: the LEF obstructs 4237335 um2 of TopMetal1 beyond the straps

The abstract writer obstructs every layer in use over the whole outline, so
TopMetal1 was closed around the supply straps. The views script now keeps
the obstructions only on the signal layers (Metal1 to Metal5, the block's
top routing layer), so the straps stand on TopMetal1 as pins alone and
TopMetal2 carries nothing. The new LEF passes:

::

    LEF PASS .../hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3,
    144 straps of VDD, VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal2 free

It takes 8 s. It failed on a copy of the LEF with ``bin_header`` moved one
pin pitch east (shape against the DEF, label in the GDS and row of the pin
order), on one with an obstruction on TopMetal2, and on one without the
Metal3 obstruction (727,725 um2 of Metal3 metal uncovered).

Runs 13 and 14
--------------

Run 13 built the views by the same script from its clean checkout, with the
filled GDS. The new LEF check, which counts fill shapes as well as drawn
ones, and the Liberty check both failed on them:

::

    lef: the GDS has 965350.0 um2 of TopMetal1 that the LEF shows neither as a pin nor as an obstruction
    liberty slow: hold on 334 ports, model minus block from -0.0424 (s_axi_araddr[3]) to +0.0423 (s_axi_wdata[31]) ns
    LIBERTY FAIL slow: 223 findings
    LIBERTY FAIL fast: 55 findings

Each of the three causes was fixed where it arose:

* The fill on TopMetal1 lies between the supply straps, and the LEF left
  that layer open there, so a chip router could have routed over the fill.
  The views script now obstructs TopMetal1 from strap to strap over the
  full height and leaves the straps as pins; TopMetal2 stays free.
* The views were extracted by the router's extractor, which gives short
  nets about 8% more capacitance than sign-off's. From run 14 the views
  session reads sign-off's parasitics of its corner, and the SPEF views are
  those files. The target fails when they are missing or older than the
  database (seen with ``VIEWS_PARASITICS`` pointed at an empty folder:
  ``views: no sign-off parasitics .../slow_1p08V_125C.spef``).
* The port buffers stood far from their pins (1.1 mm for
  ``s_axi_wdata[31]``, 0.18 pF), and a model gives each input one lumped
  capacitance. From run 14 the flow puts every port buffer at its pin
  before the repair that follows placement (``flow/port_buffers.tcl``) and
  marks it so that no later repair removes it. A first build without that
  mark lost the buffer of ``scan_in[0]`` in repair, and the pin then drove
  a net of 1 mm again, which the Liberty check found (hold optimistic by
  0.024 ns). Two checks now hold the buffers in place: placement fails when
  one stands more than 40 um from its pin (it failed on run 13's placement
  with 231 of 333), and ``make port-stubs`` fails when a port of the final
  layout does not reach one cell within 40 um (it failed on run 13's final
  layout with 211 of 333).

On run 14, in its ``make signoff`` from a clean checkout, every check of
the views passed:

::

    SDC PASS .../hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS .../hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3,
    144 straps of VDD, VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5,
    TopMetal1, TopMetal2 free
    liberty slow: setup on 334 ports, model minus block from -0.0017 (scan_out[3]) to +0.0039 (scan_in[3]) ns
    liberty slow: hold on 334 ports, model minus block from -0.0692 (s_axi_araddr[3]) to +0.0033 (scan_out[3]) ns
    LIBERTY PASS slow
    liberty fast: setup on 334 ports, model minus block from -0.0023 (s_axi_wstrb[3]) to +0.0020 (scan_in[3]) ns
    liberty fast: hold on 334 ports, model minus block from -0.0306 (s_axi_araddr[3]) to +0.0019 (scan_out[1]) ns
    LIBERTY PASS fast

The largest optimistic difference is now 0.0039 ns (setup, slow) and
0.0033 ns (hold, slow), against 0.052 ns on run 11's views and 0.042 ns on
run 13's. The slow model's input pin capacitance is at most 0.0104 pF on a
signal port (``hdr_symbols[9]``),
against 0.186 pF before; ``clk`` has 0.0244 pF and ``test_mode``, which has
no port buffer, 0.0307 pF. The largest pessimistic difference, 0.069 ns of
hold at ``s_axi_araddr[3]``, was not traced further. The LEF check with fill
was seen to fail on run 13's LEF above.

Not checked
-----------

The typical model was written but not compared, although sign-off has
typical figures. The SDC names the reference registers of the slow session,
and their distance from the mean arrival at the fast corner was not
measured. The shift mode has no view.

One-lane product
----------------

``make DESIGN=hussar_feq_2k views`` writes the one-lane product's views by
the two-lane block's recipe and views script, each file named after the
product's top (``hussar_feq_2k.gds`` and so on), into
``build/hussar_feq_2k/views``. Neither needed a change, because the recipe
takes the top, the level's parasitics and ``CORE_PERIOD`` from the
product's settings and the script reads ports, straps and chains from the
database. ``make signoff-design`` now builds and checks the views of both
products.

Two of the checks were written for the two-lane block alone, and both
failed on the product's views:

* ``check-footprint`` compared them with release 1.3's LEF (167 findings).
  The reference is now ``FOOTPRINT_REFERENCE`` in ``flow/views.mk``, which
  stays ``flow/footprint_1_3.lef`` for the two-lane block and is
  ``flow/footprint_2k.lef`` for the product. That file was written by
  ``flow/footprint.py extract`` from the LEF and pin order of the views of
  run 24's final database, whose outline is the frozen one, and its first
  line names that source. It must not be edited by hand.
* ``check-sdc`` read the two-lane block's budgets, chains and periods
  (41 findings, among them ``scan_in[5] of the interface document is not a
  pin of the block``, ``clock clk has a period of 10.0 ns, not 9`` and
  ``scan_in[4] counts from cfg_clk, not clk``). ``flow/check_sdc.tcl`` now
  takes a section title as an optional last argument and reads a
  subsection of each title under that section first. For the product,
  ``flow/views.mk`` passes *One-lane product*, so the check reads
  *Hussar-FEQ interface*, section One-lane product, subsection Ports, and
  *Hussar-FEQ integration*, section One-lane product, subsection Scan. A
  row of the product's Ports tables without a budget replaces the block's
  row of that port and keeps its budget, a row with a budget is read after
  the block's rows, and the rows of ``clk`` and ``cfg_clk`` replace the
  periods of the specification's Modes table. The case analysis and the
  uncertainty between the clocks come from the specification's Modes and
  Clocks sections, which the product shares. Without the argument the
  check reads what it read before.

The views were built and checked on a copy of run 24's build folder, with
the scripts of this change on top of commit 6a35e04 and four threads. The
views take 5 s and their checks 30 s, and four builds gave the same
checksums::

    d784b0b94ca762b28da1c5fdeae48cc03c97258ce762b8e08b17b3cfee665996  hussar_feq_2k.gds
    52eb6237592e055bc3f7611cb29bedc4d90ac40bc1049f3e8874e8e7238ef27b  hussar_feq_2k.lef
    8baf0f17e91b8e9a7c5753fd2bd8092731b2f56fac133d00bc73348f16bc231b  hussar_feq_2k.v
    51391927ef6be8cd50fb78ebdf3925d147a63d6af6f96698e7d041fdbf9a8b69  hussar_feq_2k.sdc
    1029dec5aec415b225fa51395187396d7289c663f245cf5de4e4f840845bbbfb  hussar_feq_2k_pins.csv
    00e5c1b69454cac6da5f26198f03cd1d3dcbb04a88697ec678df2f2cabce6610  hussar_feq_2k_slow.lib
    ae36372db50a19ba1ebeb222dfe33bb0ae7578f6c4ff8394c64166e707b50ae1  hussar_feq_2k_slow.spef
    1ce80493f26ec20806ffb048a30bc0f307e14f2a92d0c31d5d9cb950d10d47ef  hussar_feq_2k_typ.lib
    10329b9293c1fb4478bb8eaf2e810ee953367bf7499493ae0075560ac0b92844  hussar_feq_2k_typ.spef
    d0b04d10016fc0f65714a4a2a767a56bbac2370bd33475a45ee45d122ea7bfe8  hussar_feq_2k_fast.lib
    3dad5be3fa7ec38372760cea6a3fea8544e76384f54d4c42e07e318a46982182  hussar_feq_2k_fast.spef

Every check passed::

    SDC PASS .../hussar_feq_2k.sdc: 2 clocks, 606 port delays on 303 ports as budgeted
    LEF PASS .../hussar_feq_2k.lef: outline 1998.24 x 1262.52 um, 306 signal pins on Metal2, Metal3,
    104 straps of VDD, VSS on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5,
    TopMetal1, TopMetal2 free
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    liberty slow: setup on 302 ports, model minus block from -0.0033 (hdr_symbols[0]) to +0.0048 (scan_in[1]) ns
    liberty slow: hold on 302 ports, model minus block from -0.0384 (s_axi_awaddr[13]) to +0.0044 (llr_last) ns
    LIBERTY PASS slow
    liberty fast: setup on 302 ports, model minus block from -0.0028 (s_axi_awaddr[4]) to +0.0027 (scan_in[1]) ns
    liberty fast: hold on 302 ports, model minus block from -0.0159 (s_axi_awaddr[15]) to +0.0023 (llr_data[21]) ns
    LIBERTY PASS fast

The SDC's budgets count from ``u_feq.u_packer.word_llr[57]`` on ``clk``
and ``u_feq.u_regs.var_floor[9]`` on ``cfg_clk``. Beside the two-lane
block's views of run 25:

=================================  ====================  ====================
Figure                             two-lane, run 25      one-lane, run 24
=================================  ====================  ====================
signal pins                        338                   306
``VDD`` and ``VSS`` straps         144                   104
ports budgeted in the SDC          335                   303
ports compared with the models     334                   302
clock-to-output tables scaled      680                   668
largest optimism, slow, setup      +0.0037 ns            +0.0048 ns
largest optimism, slow, hold       +0.0036 ns            +0.0044 ns
=================================  ====================  ====================

Each changed check failed on a bad input and passed on the good one. The
copies of the documents were given through ``SDC_DOCUMENTS``:

==============================================  ===============================================
Bad input                                       Result
==============================================  ===============================================
reference with ``bin_header`` one pin pitch     ``FOOTPRINT FAIL: 1 findings``
east (x 958.94 um)                              (``pin bin_header: direction, use or shapes
                                                differ``)
the two-lane block's reference                  ``FOOTPRINT FAIL: 167 findings``
no reference file                               the script stops and the target fails
SDC with the header select at 5.0 ns            13 findings, ``hdr_valid has a max input delay
                                                of 5.0 ns, not 5.5``
product's ``hdr_*`` row at 5.0 ns               13 findings, ``hdr_valid has a max input delay
                                                of 5.5 ns, not 5.0``
product's ``clk`` row at 9 ns                   ``clock clk has a period of 10.0 ns, not 9``
product's ``bin_i[13:0]``                       2 findings, ``bin_i[12] of the interface
                                                document is not a pin of the block``
product's Scan table with chain 4 on ``clk``    4 findings, ``scan_in[4] counts from cfg_clk,
                                                not clk``
integration notes without the product's         the block's Scan table is read, with the same
section                                         4 findings
==============================================  ===============================================

The two-lane block's checks were run again on a copy of run 25's views as
run 25 wrote them, and gave run 25's results: the SDC check failed with
the same 29 findings (the scan constraints' loop), and the LEF, footprint
and Liberty checks passed, with footprint and comparison reports byte for
byte run 25's. The SDC check before and after this change printed the same
lines on run 25's views, on release 2.0's views and on a copy of the
interface document with the block's ``hdr_valid`` budget changed. Views
rebuilt from that copy with the present constraints equal run 25's byte
for byte except the SDC, which now passes (670 port delays on 335 ports).

The footprint reference came from these same views, so its check holds
later builds of the product to run 24 and could not fail here. The LEF
check, which compares the LEF with run 24's DEF and GDS, is the check of
that first abstract. As for the two-lane block, the typical model was not
compared and the shift mode has no view.

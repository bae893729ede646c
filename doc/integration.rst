Hussar-FEQ integration
======================

``hussar_feq`` is a flat hard macro on IHP SG13G2, 2,759.04 by 1,735.02 um,
with its origin at the lower left corner. It contains six SRAM macros and
51,541 standard cells, the clock tree and repair included, and no fill
cells counted (run 35, ``placed_cells``). Of these, 2,646 are spare cells
in 126 clusters and 16 are revision cells, which leaves 48,879 cells of
the design. At placement, before the clock tree, the design had 47,120
cells beside the same 2,662 spare and revision cells. Signals are routed
on Metal1 to Metal5, the supply grid ends in TopMetal1 straps that are the
block's supply pins, and TopMetal2 is left to the chip.

This is release 2.3 of both products. Its figures come from run 35 of the
run table, ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 3a7a786 into an empty build folder, unless a section
names another run. The run builds the two-lane block's routed database and
signs it off under the speed grade's limits at 9 ns (``hussar_feq_111``)
and under the block's own at 10 ns (``hussar_feq``), and it builds and
signs off the one-lane product ``hussar_feq_2k``, a macro of its own built
from the same RTL and described in section One-lane product. Timing
figures of the two-lane block are at 9 ns unless the text gives 10 ns. The
memories' Liberty views are the kit's own at every corner, so none of the
figures rests on an abstract or a typical-only model.

Run 35 signed off the two-lane block at both levels (``SIGNOFF PASS
hussar_feq_111: 30 passed`` and ``SIGNOFF PASS hussar_feq: 30 passed``),
and the sign-off command passed the one-lane product (``SIGNOFF PASS
hussar_feq_2k: 30 passed``). The views of both products passed every
check. The one-lane product is nevertheless not signed off in the sense of
the requirements, because its latency check fails. After an input gap a
carrier can leave 17 cycles after its bin, where the bound is 14, and the
miss is listed in ``signoff/pending`` under ``latency_bound_2k`` (section
One-lane product).

Release 2.3 changes the following against release 2.2:

* In both products a flush that finds no segment open clears
  ``STATUS.CUR_VALID``, so software can reload the last frame's table
  while the receive path is idle.
* In the one-lane product an end before a beat travels with that beat.
  Such an end is a header start, a payload start whose select ends an open
  segment, a payload start that cuts a header, or a flush that acts in the
  beat's cycle. The carriers of a gap-free 12-bit stream therefore leave
  within 14 cycles across these ends, where release 2.2 gave 15 cycles for
  the carrier behind one.
* In both products a buffer, ``clk_port_buffer`` (``sg13g2_buf_8``), stands
  at the ``clk`` pin and drives the wire to the root of the ``clk`` tree
  among the registers, so the pin drives a short stub. The layout appends a
  number to the instance name (``clk_port_buffer9219`` in the two-lane
  block and ``clk_port_buffer4652`` in the one-lane product in run 35).

No other function changes. The two-lane RTL, with the idle flush's change
taken out, is proved equal to release 2.2's (``make rtl-equivalence``,
passed in run 35). The ``cfg_clk`` delay chain keeps twelve stages in the
two-lane block and ten in the one-lane product, at the ``cfg_clk`` pin.
Both products are placed again from synthesis with release 2.2's
floorplan, pin and power grid scripts. The footprint check of each product
passed against its reference in run 35, so outlines, pins, pin shapes and
pin orders are those of release 2.2. Every cell count of this document
gives the spare and revision cells apart from the design's.

Speed grade
-----------

The speed grade serves a chip whose receive spine, the FFT and the LDPC
decoder included, runs at 111 MHz: ``clk`` at 9 ns and ``cfg_clk``, divided
by two, at 18 ns. The same macro also serves a chip at 100 MHz (``clk``
10 ns, ``cfg_clk`` 20 ns): both sign-off levels read one database,
netlist, DEF and GDS, and the views serve both, since a Liberty model holds
no period. The port budgets are release 1.3's in absolute time at both
clocks (section Port budgets).

Its outline, pins, pin shapes and pin order are release 1.3's, which every
later release keeps. ``make check-views`` holds the pin order byte for byte
and the pins shape for shape against release 1.3's, and it passed in
run 35. The LEF may differ from release 1.3's only in the antenna figures
of its pins, which change with every routing, and the check lists each
difference in ``build/views/checks/footprint.txt``. In run 35 the check
found other figures on 317 of the 340 pins, and no obstruction shape added
or removed. The largest figure is on ``test_mode``, which has no port
buffer. Inside the block its net reaches a partial area ratio of 53.3 on
Metal5. The chip's router must allow for the figures of the release's own
LEF when it routes ``test_mode`` to the pin.

Both columns are run 35's sign-off of the same database, ``hussar_feq_111``
at 9 ns and ``hussar_feq`` at 10 ns.

====================================  ==================  ==================
Figure                                At 9 ns (run 35)    At 10 ns (run 35)
====================================  ==================  ==================
standard cells of the design, tree    48,879              48,879
and repair
spare and revision cells              2,662               2,662
setup slack, slow corner              +0.410 ns           +1.410 ns
hold slack, fast corner               +0.087 ns           +0.087 ns
setup slack, shift mode, slow corner  +26.02 ns           +26.02 ns
power, workload at the period         99.0 mW             89.1 mW
static drop, ``VDD``                  0.058%              0.052%
====================================  ==================  ==================

The worst setup path at 9 ns runs from ``hdr_symbols[3]`` to
``u_ingress.bin_ready``, at +0.410 ns in sign-off's setup report at the
slow corner. The next four paths also start at ``hdr_symbols[3]`` and end
in the ingress (``s1_table_held``, ``s1_table_late`` and
``segment_left_held[5]``, +0.491 to +0.541 ns), since the header select
must be decided in the flag's cycle.

Views
-----

``make signoff`` writes the views below into ``build/views/`` after the
sign-off run, from the final database and the parasitics that sign-off
extracted for each corner, with the checksum list ``SHA256SUMS``
(``sha256sum -c SHA256SUMS`` verifies a copy). ``make views`` writes them
again from an existing sign-off output. Each timing corner is written in a
session of its own, with only that corner's Liberty loaded, so that the fast
model does not take the slow corner's clock latency, and from a copy of the
functional constraints without ``set_driving_cell``. ``make check-views``
holds the views to the layout, the documents and sign-off, and ``make
signoff`` runs it once the views are written (record *Hand-off views*).
``SHA256SUMS`` lists 13 files.

In run 35 the views were written after both sign-off runs, from the
database and the parasitics of ``hussar_feq_111``, and every check passed:

===================  ==============================================================
Check                Result in run 35
===================  ==============================================================
``check-sums``       all 13 files listed in ``SHA256SUMS`` match
``check-sdc``        2 clocks and 670 port delays on 335 ports, as budgeted
``check-lef``        outline 2,759.04 by 1,735.02 um, 338 signal pins on Metal2
                     and Metal3, 144 straps of ``VDD`` and ``VSS`` on TopMetal1,
                     obstructions on Metal1 to Metal5 and TopMetal1, TopMetal2
                     free
``check-footprint``  outline, pins, pin shapes and pin order equal release 1.3's,
                     with no obstruction shape added or removed, and 317 of the
                     340 pins have other antenna figures
``check-liberty``    model minus block on 334 ports: setup -0.0055 to +0.0020 ns
                     and hold -0.0388 to +0.0021 ns at the slow corner, setup
                     -0.0023 to +0.0012 ns and hold -0.0189 to +0.0010 ns at the
                     fast corner
===================  ==============================================================

=============================  =========================================  ===================================
File                           Contents                                   Checked against
=============================  =========================================  ===================================
``hussar_feq.gds``             layout with the memories merged, the       sign-off's DRC and LVS, and the
                               kit's fill and the fill stage's tiles in   density configuration's DRC, on
                               the top cell                               the same file
``hussar_feq.lef``             abstract: signal pins with antenna         ``check-lef``: the DEF, the GDS
                               areas, ``VDD`` and ``VSS`` straps on       with its fill, and the pin order
                               TopMetal1 as pins, obstructions on
                               Metal1 to Metal5 and on TopMetal1
                               between the straps
``hussar_feq_slow.lib``        timing model, slow corner (cells and       ``check-liberty``: every port's
                               memories ``slow_1p08V_125C``)              setup and hold slack at sign-off
``hussar_feq_typ.lib``         timing model, typical corner (cells and    not compared
                               memories ``typ_1p20V_25C``)
``hussar_feq_fast.lib``        timing model, fast corner (cells           ``check-liberty``, as above
                               ``fast_1p32V_m40C``, memories
                               ``fast_1p32V_m55C``)
``hussar_feq.v``               netlist without the cells that have no     the equivalence check proves the
                               signal pins, such as fill cells            routed netlist equal to the RTL
``hussar_feq_slow.spef``,      sign-off's parasitics of each corner,      they are sign-off's own
``_typ``, ``_fast``            as sign-off timed the block
``hussar_feq.sdc``             functional constraints in one file, with   ``check-sdc``: the budgets, clocks
                               the reference registers of the port        and modes of the documents
                               budgets
``hussar_feq_pins.csv``        every pin with direction, edge, layer and  ``check-lef``
                               centre, sorted along each edge, then the
                               supply straps
``hussar_feq_spares.csv``      every spare cell with its cluster,         the script that writes it, against
                               master, place, orientation and tie,        the database (section Spare and
                               clock and reset nets                       revision lists)
``hussar_feq_revision.csv``    both tie cells of each ``METAL_REV`` bit   as above
                               with their places, the bit's net, its
                               driver and its load
=============================  =========================================  ===================================

The corners are those of sign-off: slow (1.08 V, 125 C, capacitance times
1.12), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, capacitance times
0.88). The models are of the functional mode, with ``scan_en`` and
``test_mode`` held low; the shift mode has no model, and its port budgets
are in section Scan. The SDC sources nothing and names no path outside the
view set. On run 35's models, at 9 ns, the largest difference from
sign-off's own slack at any port, model minus block, is +0.0020 ns of
setup (slow, ``scan_in[0]``) and +0.0021 ns of hold (slow,
``scan_out[6]``), against the check's bound of 0.01 ns. On the other side
the differences reach -0.0388 ns of hold (slow, ``s_axi_awaddr[13]``),
where the model is pessimistic. In the slow model every signal input but
``test_mode`` has a pin capacitance of at most 0.0106 pF
(``hdr_symbols[3]``), since each port reaches a port buffer beside its pin. ``test_mode``, which has no port
buffer and reaches its loads over the die, has 0.0327 pF. It is a static
input, so only its driver's load changes. ``clk`` has 0.0095 pF, since it
drives only ``clk_port_buffer`` (0.0396 pF in release 2.2, run 29), and
``cfg_clk`` has 0.0066 pF.

Outline and pins
----------------

No pins are placed on the north and east edges. Every signal pin is a
rectangle on a track at the edge of the outline, 0.2 um wide and 0.72 um
deep, at a pitch of 6.72 um. Each signal port drives, or is driven by, one
port buffer within 40 um of its pin; the clock pins feed their trees, and
``test_mode`` feeds its loads directly.

=====  =======  =====  =============  ================================================
Edge   Layer    Pins   Span (um)      Order
=====  =======  =====  =============  ================================================
south  Metal2   66     x 915.84 to    ``bin_i[11:0]``, ``bin_q[11:0]`` of lane 0, then
                       1,352.64       ``bin_i[23:12]``, ``bin_q[23:12]`` of lane 1,
                                      ``bin_index[11:0]``, ``bin_sym_start``,
                                      ``bin_header``, ``bin_pilot[0]``,
                                      ``bin_pilot[1]``, ``bin_valid``, ``bin_ready``
south  Metal2   123    x 1,406.40 to  ``llr_data[4:0]`` (LLR 0), ``llr_data[9:5]``
                       2,226.24       (LLR 1) and so on to ``llr_data[119:115]``
                                      (LLR 23), then ``llr_last``, ``llr_valid``,
                                      ``llr_ready``
west   Metal3   149    y 67.20 to     ``hdr_valid``, ``hdr_table[1:0]``,
                       1,061.76       ``hdr_symbols[9:0]``, the AXI write address,
                                      write data, write response, read address and
                                      read data channels, ``rst_n``, ``cfg_rst_n``,
                                      ``test_mode``, ``scan_en``, ``clk``,
                                      ``cfg_clk``, then ``scan_in[n]`` and
                                      ``scan_out[n]`` in pairs from chain 0 to 7
=====  =======  =====  =============  ================================================

The south order follows the neighbours: lane 0 before lane 1, I before Q,
and the most significant bit first in every bus and in every LLR. South pins
run from west to east and west pins from south to north. Within each AXI
channel the pins follow the valid, the ready, then the buses from the most
significant bit (``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``). The two south groups leave a gap of 53.76 um at the
middle of the edge (x = 1,379.52 um).

Keep-outs
---------

The whole outline is the block's. The chip places no cell inside it and
fills nothing inside it below TopMetal2.

=============  ================================================================
Layer          Over the block
=============  ================================================================
Metal1 to      closed: the LEF obstructs the whole outline; the signal pins sit
Metal5         on Metal2 (south) and Metal3 (west) at the outline's edge
TopMetal1      the ``VDD`` and ``VSS`` straps are pins; between them the LEF
               obstructs the layer from strap to strap over the full height,
               since the block's own fill lies there; no chip routing
TopMetal2      free for the chip's routing and supply straps; the block has no
               shape on it
=============  ================================================================

The block's GDS keeps its drawn shapes and fill 3 um inside the outline, so
a chip shape that abuts the outline keeps the kit's spacing to them.

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. They run
north to south over the full height of the block (y = 0 to 1,735.02 um),
2.2 um wide, and alternate between the nets every 18.9 um, so each net has
72 straps at a pitch of 37.8 um. The first ``VSS`` strap is centred at
x = 30.08 um and the first ``VDD`` strap at x = 48.98 um. The pin order file
lists every strap.

The chip's east-west TopMetal2 straps must cross the block's TopMetal1
straps, with vias at every crossing, at the pitch of the power sources in
the sign-off configuration, because the block's static drop is checked with
the supply fed only at those points: 200 um per net, with ``VDD`` straps
centred at y = 50, 250 and so on to 1,650 um, and ``VSS`` straps at y = 150,
350 and so on to 1,550 um, which gives 648 ``VDD`` and 576 ``VSS`` points.

The budget is 3% of 1.2 V per rail, 36 mV. The block's share is its drop
from those crossings to its cells, measured by sign-off with the workload's
power (``ir_drop_pct``, ``ir_drop_mv`` and ``power_mw``, with the rail logs
of sign-off's IR step). In run 35 it reads as follows:

=====  ===============================  ===================  ===================
Clock  Power, typical corner            ``VDD``              ``VSS``
=====  ===============================  ===================  ===================
9 ns   99.0 mW                          0.058% (0.697 mV)    0.053% (0.632 mV)
10 ns  89.1 mW                          0.052% (0.628 mV)    0.047% (0.569 mV)
=====  ===============================  ===================  ===================

At 9 ns the worst points are a cell at (1,981.3, 1,111.1) um on ``VDD``
and a clock buffer at (1,150.1, 1,002.0) um on ``VSS``. The chip's add,
from its pads to the crossings, may therefore take up to 2.94% (35.3 mV)
on either rail.

Clocks
------

``clk`` runs at 9 ns in a chip of the speed grade and at 10 ns in a chip at
100 MHz. ``cfg_clk`` runs at twice that period and is divided from ``clk``
at the chip top, in phase: each of its rising edges falls on a rising edge
of ``clk``. The two clocks are timed together, with no synchronizer between
them. The chip must hold the skew between the ``clk`` and ``cfg_clk`` pins
of the block to at most 0.3 ns, either way, at the slow, the typical and the
fast corner alike; the block's constraints add that 0.3 ns to the setup and
hold uncertainty of every path between the two clocks.

The ``clk`` pin drives one ``sg13g2_buf_8`` beside it, which drives the
wire to the root of the ``clk`` tree among the registers. In run 35 this
buffer is ``clk_port_buffer9219``, about 10 um from the pin. The
``cfg_clk`` tree starts with a chain of twelve buffers at the ``cfg_clk``
pin, which delays it to meet the ``clk`` tree.

The insertion delay is measured by ``make clock-report`` from the clock pin
to the clock pins of the registers, with parasitics extracted as sign-off
extracts them and propagated clocks, so the ``clk`` figures include
``clk_port_buffer``. Each sink counts with the midpoint of its early and
late arrival, which takes the 5% derates back out; early and late give the
extremes with the derates. The memories are clocked from the ``clk`` tree
ahead of the registers and are listed apart. Skew is the spread from the
earliest to the latest sink. All times are in ns, from run 35.

======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
Corner  Clock        Sinks      Count  Min    Mean   Max    Skew   Early  Late
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
slow    ``clk``      registers  5,130  1.994  2.137  2.282  0.288  1.894  2.396
slow    ``clk``      memories   6      0.798  0.896  1.106  0.308  0.758  1.161
slow    ``cfg_clk``  registers  182    2.203  2.209  2.221  0.018  2.093  2.332
typ     ``clk``      registers  5,130  1.294  1.396  1.462  0.167  1.230  1.535
typ     ``clk``      memories   6      0.541  0.602  0.728  0.187  0.514  0.764
typ     ``cfg_clk``  registers  182    1.392  1.399  1.404  0.012  1.323  1.475
fast    ``clk``      registers  5,130  0.900  0.976  1.030  0.129  0.855  1.081
fast    ``clk``      memories   6      0.395  0.434  0.514  0.119  0.375  0.539
fast    ``cfg_clk``  registers  182    0.961  0.968  0.976  0.015  0.913  1.025
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====

The ``clk`` registers include the 504 spare flops, which are sinks of the
ungated ``clk`` tree like the design's registers, so the tree reaches the
whole core, the spare clusters between the macros and at the corners
included.

The chip balances its own registers against the block's at the block's
pins, so a clock pin leads the chip's registers of that clock by the block's
mean insertion delay. In run 35 ``cfg_clk`` minus ``clk`` reads +0.072 ns
at the slow, +0.003 ns at the typical and -0.008 ns at the fast corner. The
clock report fails when either gap passes 0.1 ns, the share of the 0.3 ns
that the specification gives the block. The chip should still take the two
trees' insertion delays from this table rather than assume them equal.
With both pins held within 0.3 ns, the chip can balance both clocks
against the same registers of its own.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each enters only a two-flop synchronizer on its own clock, which asserts
and releases the domain's reset at clock edges and adds two cycles of that
clock each way. Both clocks must therefore run while a reset is held.

=====================  ==============================  ==============  ========================================
Reset                  Minimum low time                Pin budget      Effect
=====================  ==============================  ==============  ========================================
``rst_n`` alone        4 ``clk`` cycles (40 ns)        input 4.0 ns    pipeline, packer, skids and counters
                                                                       cleared; words in flight are lost; the
                                                                       initialization sweep follows;
                                                                       configuration registers unchanged; a
                                                                       pending table write or command waits
                                                                       and is then carried out
``cfg_rst_n`` alone    4 ``cfg_clk`` cycles (80 ns)    input 9.0 ns    registers to their defaults; AXI
                                                                       handshakes dropped; the core keeps
                                                                       running with the default settings; a
                                                                       request not yet acknowledged is
                                                                       withdrawn
both                   the longer of the two           as above        both effects
=====================  ==============================  ==============  ========================================

No port accepts a transfer while the logic behind it is in reset:
``bin_ready`` and ``llr_valid`` are low during a core reset and the sweep
that follows, and the AXI ready and valid outputs are low during a
configuration reset. In test mode (``test_mode`` high) the raw resets bypass
the synchronizers and reach the registers directly.

Scan
----

The test ports are ``test_mode`` (static: high in test, low in functional
use), ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Every register of
the design is a scan flop, stitched into eight chains. Chains 0 to 6 are on
``clk`` and chain 7 is on ``cfg_clk``, so no chain crosses clocks and none
contains a lockup latch. Every flop of a chain captures on the rising edge,
and no chain ends on the first stage of a reset synchronizer. The flop
counts below are run 35's, 4,808 in all. The 504
spare flops are outside the chains, so shift neither loads nor reads them,
and the chain checks leave them out.

=====  ===========  ===============  ================  =====
Chain  Clock        Input            Output            Flops
=====  ===========  ===============  ================  =====
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``   660
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``   661
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``   661
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``   661
4      ``clk``      ``scan_in[4]``   ``scan_out[4]``   661
5      ``clk``      ``scan_in[5]``   ``scan_out[5]``   661
6      ``clk``      ``scan_in[6]``   ``scan_out[6]``   661
7      ``cfg_clk``  ``scan_in[7]``   ``scan_out[7]``   182
=====  ===========  ===============  ================  =====

Shift runs at 25 MHz: ``scan_en`` and ``test_mode`` are high, both clocks
run at 40 ns with coincident rising edges, and both raw resets are held
high. A bit applied to ``scan_in[n]`` before a rising edge leaves
``scan_out[n]`` after as many rising edges as the chain has flops,
uninverted. ``make scan-shift`` checks this for every chain in a four-state
simulation of the stitched netlist, and ``make signoff`` runs it on the
final netlist. In run 35 it passed through all eight chains in 3,309 shift
cycles. The scan inputs and ``scan_en`` have an input budget of
4.0 ns and the outputs an output budget of 4.5 ns, each on its own chain's
clock. A chip that joins chain 7 with a chain on ``clk`` must time that link
itself: the spread of the ``clk`` registers and the pin skew allowed between
the clocks remain, so such a link needs a lockup latch or its own hold
check at the chip.

Port budgets
------------

The budgets are those of *Hussar-FEQ interface*, section Ports. Each counts
from the mean arrival of the clock at the block's registers, not from the
clock pin, so the insertion delay above lies between the pin and the
reference. At the slow corner, for example, a bin may reach its pin up to
4.0 + 2.137 = 6.137 ns after the edge at the ``clk`` pin. Every
minimum delay is 0, so an input must hold until the edge has reached the
registers.

=============================================  =====  ===========  =====================
Ports                                          Edge   Clock        Budget
=============================================  =====  ===========  =====================
``bin_*`` inputs                               south  ``clk``      input 4.0 ns
``bin_ready``                                  south  ``clk``      output 4.5 ns
``llr_valid``, ``llr_data``, ``llr_last``      south  ``clk``      output 4.5 ns
``llr_ready``                                  south  ``clk``      input 4.5 ns
``hdr_valid``, ``hdr_table``, ``hdr_symbols``  west   ``clk``      input 5.5 ns
``s_axi_*``                                    west   ``cfg_clk``  9.0 ns each way
``rst_n``                                      west   ``clk``      input 4.0 ns
``cfg_rst_n``                                  west   ``cfg_clk``  input 9.0 ns
=============================================  =====  ===========  =====================

An output budget of 4.5 ns means that the output is valid 4.5 ns before the
next edge reaches the block's registers.

Fill and density
----------------

The block's GDS carries its own fill, inserted in the finishing stage
(record *Fill of the block*): the kit's fill generators put Activ and
GatPoly outside the cells and the SRAMs, and Metal1 to Metal5 and TopMetal1
outside the SRAMs and only Metal5 and TopMetal1 over them. The stage's own
tiles of 1 to 4 um then fill the narrow gaps on Metal1 to Metal5 that the
kit's fixed grid misses, 0.42 um from drawn metal, each pass with its grid
aligned to the edge of each free gap. TopMetal2 is not filled. Run 35's fill
check passed with 1,809,103 fill shapes.

The kit's density rules are not part of the block's sign-off: their global
minimums hold over the whole chip, and ``TM2.c`` asks for TopMetal2, which
the block leaves to the chip. ``make signoff`` runs them in a configuration
of their own (``make density``), on the two-lane block after both of its
sign-off runs. In run 35 they read as follows:

=========  =========  =======  =======  ===============================
Layer      Density    Minimum  Maximum  Windows of 800 um
=========  =========  =======  =======  ===============================
Activ      32.07%     35%      55%      none under 25% or over 65%
GatPoly    26.75%     15%      --       --
Metal1     44.07%     35%      60%      none under 25% or over 75%
Metal2     35.40%     35%      60%      none under 25% or over 75%
Metal3     36.15%     35%      60%      none under 25% or over 75%
Metal4     38.60%     35%      60%      none under 25% or over 75%
Metal5     40.86%     35%      60%      none under 25% or over 75%
TopMetal1  31.65%     25%      70%      --
TopMetal2  0.00%      25%      70%      --
=========  =========  =======  =======  ===============================

Every window of 800 um inside the block meets the kit's minimums and
maximums on every layer up to TopMetal1, so the chip's fill, which leaves
the macro alone, has nothing to mend inside it. Metal1 to Metal5 also meet
their global minimums on the block alone, Metal2 with the least margin.
Only ``AFil.g`` and ``TM2.c`` fail, and both stand in ``signoff/pending``
under the density configuration. The chip must bring Activ to its 35%
global minimum, and TopMetal2 to 25%, over its whole area. In run 35 the
block gives Activ 32.07%, short by 140,194 um2 over its outline, and
TopMetal2 nothing. The chip's fill step must leave the block's outline
alone on every layer up to TopMetal1, and the chip's own TopMetal2 straps
and fill count towards TopMetal2 over the block.

Sign-off's extraction, and so every figure and view here, reads the routed
DEF, which holds no fill shapes, so the SPEF and Liberty views leave the
fill's capacitance out. ``make fill-timing`` estimates it (record *Fill of
the block*, section The fill's effect on timing). In run 35, at 9 ns, it
keeps positive slack in both modes at every corner. Functional setup at
the slow corner falls from +0.411 ns without the fill to +0.373 ns with
it, so a path of the models may be up to 0.038 ns optimistic there. The
shift mode, which has no model, loses up to 0.156 ns there, from
+26.019 ns to +25.863 ns. Hold at the fast corner rises from +0.087 ns to
+0.091 ns, which is the least hold slack of any corner with the fill.

One-lane product
----------------

``hussar_feq_2k`` is the block at one lane for modems that use only the
2,048-carrier band plans. It is a flat hard macro of its own on IHP SG13G2,
1,998.24 by 1,262.52 um, with its origin at the lower left corner. It
contains three SRAM macros (two state banks and one table SRAM) and 27,080
standard cells, the clock tree and repair included and no fill cells
counted (run 35, ``placed_cells``). Of these, 1,407 are spare cells in 67
clusters and 16 are revision cells, which leaves 25,657 cells of the
design. At placement, before the clock tree, the design had 24,643 cells
beside the same 1,423 spare and revision cells. Its outline is frozen.
Layers, pin shapes, port buffers, keep-outs, resets, the spare cells and
``REVISION`` follow the two-lane block, so the sections above apply to the
product except where this section says otherwise.

Its figures come from run 35, in which the sign-off command passed the
product at 10 ns with ``SIGNOFF PASS hussar_feq_2k: 30 passed``. Release
2.3 builds the layout again from synthesis, on the same floorplan and with
the three macros in the same places. The memories' Liberty views are the
kit's own at every corner, as for the two-lane block.

Function and ports
~~~~~~~~~~~~~~~~~~

The product takes one carrier per beat and carries carriers 0 to 2,047 of
every symbol in 2,048 beats. *Hussar-FEQ specification*, section One-lane
product, defines its function, and *Hussar-FEQ interface*, section One-lane
product, gives its ports, budgets and pin order. A chip sees these
differences:

=========================  ==============================  ================================
Item                       Two-lane block                  One-lane product
=========================  ==============================  ================================
``ID``                     0x46455101                      0x46455102
``CTRL.PLAN_4096``         read-write, reset 1             reads 0, writes ignored
carriers per symbol        4,096 or 2,048                  2,048
carriers per beat          2                               1
``bin_i``, ``bin_q``       24 bits each                    12 bits each, ``[11:0]``
``bin_pilot``              2 bits, one per lane            1 bit
``bin_index``              12 bits, first carrier of the   11 bits, ``[10:0]``, the beat's
                           beat                            carrier
``scan_in``, ``scan_out``  8 bits each                     5 bits each
latency at 12 bits         13 cycles                       13 cycles for odd carriers, 14
                                                           for even carriers, in a gap-free
                                                           stream
workload throughput        100 words per 100 cycles        50 words per 100 cycles
``clk`` and ``cfg_clk``    9 and 18 ns, or 10 and 20 ns    10 and 20 ns
sign-off levels            ``hussar_feq_111`` and          ``hussar_feq_2k``
                           ``hussar_feq``
=========================  ==============================  ================================

Every other port keeps its name, meaning and budget. Software tells the two
products apart by ``ID``. An even carrier at 12 bits waits in the packer for
the odd carrier that completes its word. The two leave in one word, so the
even carrier's latency is a cycle longer. Run 35's loaded workload measured
50 words per 100 cycles and a latency of 14 cycles for even and 13 for odd
carriers (``bench_words_per_100_cycles``, ``bench_llr_latency_even_max``,
``bench_llr_latency_odd_max``).

The product meets the bound of 14 cycles from bin to LLRs (*Hussar-FEQ:
block requirements*, Architecture-fixed timing) only in a gap-free stream.
Segment ends do not break it, because an end before a beat travels with
that beat. After an input gap of ``g`` cycles behind an even carrier,
that carrier's LLRs leave ``14 + g`` cycles after its bin, 17 for a gap of
three cycles (*Hussar-FEQ interface*, section One-lane product). This is a
miss of the requirement, not an allowance, and a chip whose FFT can leave
gaps between carriers sees it. ``make DESIGN=hussar_feq_2k latency-bound``
measures it. In run 35 it found 6 carriers over 14 cycles in 10,240 words,
the worst at 17. The two-lane block meets the bound with gaps.

The product has no speed grade. It signs off at 10 ns alone, as the single
level ``hussar_feq_2k``, with +1.269 ns of setup slack at the slow corner
and +0.071 ns of hold slack at the fast corner (run 35, ``setup_slack_ns``
and ``hold_slack_ns``). A chip whose receive spine runs at 111 MHz must
take the two-lane block.

Views
~~~~~

``make DESIGN=hussar_feq_2k views`` writes the product's views into
``build/hussar_feq_2k/views/``, the files of the two-lane block's Views
table named after the product: ``hussar_feq_2k.gds``,
``hussar_feq_2k.lef``, ``hussar_feq_2k_slow.lib``,
``hussar_feq_2k_typ.lib``, ``hussar_feq_2k_fast.lib``,
``hussar_feq_2k.v``, ``hussar_feq_2k_slow.spef`` (with ``_typ`` and
``_fast``), ``hussar_feq_2k.sdc``, ``hussar_feq_2k_pins.csv``,
``hussar_feq_2k_spares.csv`` and ``hussar_feq_2k_revision.csv``, with the
checksum list ``SHA256SUMS``. Each holds what that table describes and is
written in the same way, from the product's final database and the
parasitics of its sign-off. ``make DESIGN=hussar_feq_2k check-views``
holds them to the product's layout, its own sections of the documents and
its sign-off. The footprint's reference is the product's frozen footprint,
that of run 24. In run 35 every check of the views passed:

===================  ==============================================================
Check                Result in run 35
===================  ==============================================================
``check-sums``       all 13 files listed in ``SHA256SUMS`` match
``check-sdc``        2 clocks and 606 port delays on 303 ports, as budgeted in
                     *Hussar-FEQ interface*, section One-lane product, and in
                     section Scan below
``check-lef``        outline 1,998.24 by 1,262.52 um, 306 signal pins on Metal2
                     and Metal3, 104 straps of ``VDD`` and ``VSS`` on TopMetal1,
                     obstructions on Metal1 to Metal5 and TopMetal1, TopMetal2
                     free
``check-footprint``  outline, pins, pin shapes and pin order equal the reference,
                     with no obstruction shape added or removed, and 280 of the
                     308 pins have other antenna figures
``check-liberty``    model minus block on 302 ports: setup -0.0036 to +0.0017 ns
                     and hold -0.0387 to +0.0019 ns at the slow corner, setup
                     -0.0035 to +0.0015 ns and hold -0.0159 to +0.0011 ns at the
                     fast corner
===================  ==============================================================

The pin order file is byte for byte that of release 2.2, with the SHA-256
checksum
``1029dec5aec415b225fa51395187396d7289c663f245cf5de4e4f840845bbbfb``.
The antenna figures differ because the product was routed again. The
largest is on ``test_mode``, whose net reaches a partial area ratio of 66.2
on Metal5 inside the product, and the chip's router must allow for it as in
the two-lane block. ``check-footprint`` lists each difference in
``build/hussar_feq_2k/views/checks/footprint.txt``.

The largest differences of the models on the unsafe side are +0.0017 ns of
setup (``scan_in[1]``) and +0.0019 ns of hold (``scan_out[0]``), both at
the slow corner, against the check's bound of 0.01 ns. In the slow model
every signal input but ``test_mode`` has a pin capacitance of at most
0.0112 pF (``scan_en``), and ``test_mode`` has 0.0363 pF. ``clk`` has
0.0095 pF, since it drives only ``clk_port_buffer`` (0.0230 pF in release
2.2, run 29), and ``cfg_clk`` has 0.0065 pF.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,998.24 by 1,262.52 um and the core 1,978.08 by 1,239.84 um.
No pins are placed on the north and east edges. Pin shapes, layers and the
pitch of 6.72 um are those of the two-lane block, and so is the rule for
port buffers. In run 35 each of 301 ports reaches its one cell within
40 um, the farthest at 36.8 um (``make port-stubs``). The clock pins,
``test_mode`` and the constant bits ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are left out of that count. The pins below are read
from run 35's pin order file, and the same pin script places both products
from their port lists.

=====  =======  =====  =============  ================================================
Edge   Layer    Pins   Span (um)      Order
=====  =======  =====  =============  ================================================
south  Metal2   40     x 710.40 to    ``bin_i[11:0]``, ``bin_q[11:0]``,
                       972.48         ``bin_index[10:0]``, ``bin_sym_start``,
                                      ``bin_header``, ``bin_pilot``, ``bin_valid``,
                                      ``bin_ready``
south  Metal2   123    x 1,026.24 to  ``llr_data[4:0]`` (LLR 0), ``llr_data[9:5]``
                       1,846.08       (LLR 1) and so on to ``llr_data[119:115]``
                                      (LLR 23), then ``llr_last``, ``llr_valid``,
                                      ``llr_ready``
west   Metal3   143    y 67.20 to     ``hdr_valid``, ``hdr_table[1:0]``,
                       1,021.44       ``hdr_symbols[9:0]``, the AXI write address,
                                      write data, write response, read address and
                                      read data channels, ``rst_n``, ``cfg_rst_n``,
                                      ``test_mode``, ``scan_en``, ``clk``,
                                      ``cfg_clk``, then ``scan_in[n]`` and
                                      ``scan_out[n]`` in pairs from chain 0 to 4
=====  =======  =====  =============  ================================================

The orders are those of the two-lane block without lane 1. The two south
groups leave a gap of 53.76 um at the middle of the edge
(x = 999.36 um). The LLR word keeps all 24 LLRs, so the decoder's side of
the edge has the two-lane block's 123 pins at a new position.

Keep-outs
~~~~~~~~~

The two-lane block's Keep-outs section applies over the product's whole
outline of 1,998.24 by 1,262.52 um. The product's fill also stops 3 um
inside the outline.

Power
~~~~~

The supply pins are TopMetal1 straps of ``VDD`` and ``VSS`` over the full
height of the product (y = 0 to 1,262.52 um), 2.2 um wide, alternating
between the nets every 18.9 um, so each net has 52 straps at a pitch of
37.8 um. The ``VSS`` straps are centred at x = 30.08 to 1,957.88 um and the
``VDD`` straps at x = 48.98 to 1,976.78 um (run 35, pin order file).

The chip's TopMetal2 straps must cross them at the pitch of the power
sources of the product's sign-off configuration, 200 um per net, with
``VDD`` straps centred at y = 50, 250 and so on to 1,250 um and ``VSS``
straps at y = 150, 350 and so on to 1,150 um. That gives 364 ``VDD`` and
312 ``VSS`` points, which ``make DESIGN=hussar_feq_2k power-sources``
writes from the final DEF with the two-lane block's pitch and offsets. The
offsets count from the product's own origin.

Of the budget of 36 mV per rail, the product takes 0.045% (0.537 mV) on
``VDD`` and 0.035% (0.420 mV) on ``VSS``, measured by sign-off with the
workload's power at 10 ns (45.5 mW at the typical corner, run 35,
``ir_drop_pct``, ``ir_drop_mv`` and ``power_mw``, with the rail logs of
sign-off's IR step). The worst points are a clock buffer at
(589.2, 498.5) um on ``VDD`` and a cell at (915.8, 722.3) um on ``VSS``.
The chip's add, from its pads to the crossings, may therefore take up to
2.95% (35.4 mV) on either rail.

Clocks
~~~~~~

``clk`` runs at 10 ns and ``cfg_clk`` at 20 ns, divided from ``clk`` at the
chip top in phase. The two-lane block's Clocks section applies, with its
limit on the skew between the clock pins and its buffer at the ``clk`` pin.
``make DESIGN=hussar_feq_2k clock-report`` measures the insertion delay in
the same way. Run 35, times in ns:

======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
Corner  Clock        Sinks      Count  Min    Mean   Max    Skew   Early  Late
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
slow    ``clk``      registers  2,936  1.699  1.782  1.866  0.167  1.614  1.959
slow    ``clk``      memories   3      0.452  0.844  1.111  0.658  0.430  1.166
slow    ``cfg_clk``  registers  180    1.730  1.739  1.750  0.020  1.643  1.837
typ     ``clk``      registers  2,936  1.067  1.119  1.174  0.107  1.014  1.233
typ     ``clk``      memories   3      0.273  0.522  0.689  0.415  0.260  0.723
typ     ``cfg_clk``  registers  180    1.093  1.103  1.117  0.024  1.038  1.173
fast    ``clk``      registers  2,936  0.706  0.747  0.785  0.079  0.671  0.824
fast    ``clk``      memories   3      0.175  0.342  0.453  0.278  0.166  0.476
fast    ``cfg_clk``  registers  180    0.759  0.770  0.784  0.025  0.721  0.824
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====

The ``clk`` registers include the product's 268 spare flops, so the tree
reaches the whole core. In run 35 ``clk_port_buffer4652`` stands about
10 um from the ``clk`` pin. The ``cfg_clk`` tree starts with a chain of
ten buffers at the ``cfg_clk`` pin (``CFG_CLK_DELAY_STAGES`` in the
product's flow settings). ``cfg_clk`` minus ``clk`` reads -0.043 ns at
the slow, -0.016 ns at the typical and +0.023 ns at the fast corner,
against the bound of 0.1 ns, so the chip can balance both clocks against
the same registers of its own.

The port budgets count from the mean arrival at the registers, as in the
two-lane block's Port budgets section. At the slow corner a bin may reach
its pin up to 4.0 + 1.782 = 5.782 ns after the edge at the ``clk`` pin.

Scan
~~~~

Every register of the design is a scan flop, stitched into five chains.
Chains 0 to 3 are on ``clk`` and chain 4 is on ``cfg_clk``. The flop counts
are run 35's, 2,848 in all. The 268 spare flops are outside the chains.

=====  ===========  ===============  ================  =====
Chain  Clock        Input            Output            Flops
=====  ===========  ===============  ================  =====
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``   667
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``   667
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``   667
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``   667
4      ``cfg_clk``  ``scan_in[4]``   ``scan_out[4]``   180
=====  ===========  ===============  ================  =====

Shift, the chain rules and the scan budgets are those of the two-lane
block's Scan section. ``make DESIGN=hussar_feq_2k scan-shift`` passed in
run 35 through all five chains in 3,339 shift cycles at 40 ns, and
sign-off gave +26.72 ns of setup slack in shift at the slow corner
(``setup_slack_shift_slow_1p08V_125C_ns``). A
chip that joins chain 4 with a chain on ``clk`` must time that link itself,
as for chain 7 of the two-lane block.

Fill and density
~~~~~~~~~~~~~~~~

The product's GDS carries its own fill, inserted as in the two-lane block
(run 35's fill check passed with 964,253 fill shapes). The kit's density
rules run in the product's density configuration
(``make DESIGN=hussar_feq_2k density``). In run 35 they read as follows,
with the area that each short layer lacks over the product's outline:

=========  =========  =======  =======  ==================
Layer      Density    Minimum  Maximum  Short (um2)
=========  =========  =======  =======  ==================
Activ      32.00%     35%      55%      75,799
GatPoly    26.77%     15%      --       --
Metal1     44.28%     35%      60%      --
Metal2     35.26%     35%      60%      --
Metal3     36.03%     35%      60%      --
Metal4     38.84%     35%      60%      --
Metal5     41.28%     35%      60%      --
TopMetal1  31.41%     25%      70%      --
TopMetal2  0.00%      25%      70%      630,704
=========  =========  =======  =======  ==================

Every window of 800 um inside the product meets the kit's minimums and
maximums on every layer up to TopMetal1, and Metal1 to Metal5 meet their
global minimums on the product alone, Metal2 with the least margin. The
chip must bring Activ to its 35% global minimum, and TopMetal2 to 25%, over
its whole area. These two rules (``AFil.g`` and ``TM2.c``) are the only
ones that fail in the density configuration, and they stand in
``signoff/pending`` under it.

``make DESIGN=hussar_feq_2k fill-timing`` estimates the fill's effect as
for the two-lane block. In run 35 both modes keep positive slack with the
fill at every corner. Functional setup at the slow corner falls from
+1.270 ns to +1.219 ns, so a path of the product's models may be up to
0.051 ns optimistic there. The shift mode, which has no model, loses
0.147 ns there, from +26.722 ns to +26.575 ns. Hold at the fast corner
rises from +0.071 ns to +0.094 ns with the fill.

Metal-only fixes
----------------

Both products carry spare cells and a metal revision register, so that a
fault found after the base layers are made can be repaired by changing
metal and vias alone. *Hussar-FEQ specification*,
section Spare cells and metal revision, gives the cluster mix, the tie
grouping and the pitch rule that places a spare cluster near every logic
cell.

Spare and revision lists
~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes two lists with the other views of each product,
from the same final database, and enters them in ``SHA256SUMS``:
``hussar_feq_spares.csv`` and ``hussar_feq_revision.csv`` for the two-lane
block, ``hussar_feq_2k_spares.csv`` and ``hussar_feq_2k_revision.csv`` for
the one-lane product. Both are CSV with a header line. Places are the lower
left corner of the placed cell, in um from the die origin.

==================  ===========================================================
Spare list column   Contents
==================  ===========================================================
``instance``        ``spare_<cluster>_<kind><index>``
``cluster``         three-digit cluster number
``master``          library cell
``x_um``, ``y_um``  place of the cell
``orientation``     orientation of the cell (``R0`` or ``MX``)
``tie_net``         the tie net on every tied input of the cell, or for a tie
                    cell the net that it drives
``clock_net``       net on a flop's ``CLK``, the ungated core clock
``reset_net``       net on a flop's ``RESET_B``, the core reset
==================  ===========================================================

=====================  ========================================================
Revision list column   Contents
=====================  ========================================================
``bit``                bit of ``METAL_REV``, 0 to 7
``low_cell``           ``revision_<b>_low``, followed by its place and
                       orientation (``low_x_um``, ``low_y_um``,
                       ``low_orientation``)
``high_cell``          ``revision_<b>_high``, followed by its place and
                       orientation (``high_x_um``, ``high_y_um``,
                       ``high_orientation``)
``net``                ``revision_<b>``
``driven_by``          the cell that drives the net, which is the low cell
                       while the bit reads 0
``loads``              the read multiplexer's gate pin on the net
=====================  ========================================================

The script that writes the lists fails, and with it ``make views``, when a
cell of a revision pair or a member of a cluster is missing, or when a
spare input is not on a tie net of its own cluster. ``make spare-lists
LISTS_DB=<database> LISTS_DIR=<folder>`` writes the two lists alone from
any placed or routed database. In run 35 the two-lane block's spare list
holds 2,646 cells in 126 clusters and the one-lane product's 1,407 cells in
67 clusters. Each revision list holds the 8 bits, every one driven by its
low cell.

Using a spare
~~~~~~~~~~~~~

A fix takes the nearest cluster with free cells of the kind it needs. A
gate is freed by cutting the branch of its tie net that reaches its input
pins. Every input of a gate, and the D, SCD and SCE inputs of a flop, are
on one tie cell, so the cut frees that gate alone and leaves every other
input on the tie net tied. The freed inputs and the open output are then
wired to the fix's nets in Metal2 to Metal5. The ``sg13g2_buf_8`` of each
cluster drives a long wire of the fix.

A spare flop runs on ``clk`` and is reset by the core reset. A register of
the core domain takes its D input and leaves SCD and SCE tied low. A flop
taken into use for a register on ``cfg_clk`` must have its ``CLK`` moved in
metal from the ``clk`` tree to a leaf net of the ``cfg_clk`` tree, and its
``RESET_B`` to the configuration reset, and its paths are timed in the
fix. Spare flops are outside the scan chains, so a register built on one
is not covered by scan.

Metal revision
~~~~~~~~~~~~~~

``REVISION.METAL_REV`` (0x002C) reads 0 in release 2.3, and each metal-only
fix raises it by one. A bit is set to 1 by moving its net ``revision_<b>``
from the ``L_LO`` pin of ``revision_<b>_low`` to the ``L_HI`` pin of the
abutting ``revision_<b>_high``, and cleared by the reverse move. The
revision list gives the place of both cells and the cell that holds the
net now. The read multiplexer's gate pin stays on the net, so no other
wire of the register changes.

Layers
~~~~~~

A fix may change Metal1 to Metal5 and the vias Via1 to Via4 only. Every
base layer, up to and including the contacts, stays as it is, and so does
every cell's place. TopMetal1 and its vias carry the power grid and are not
changed, and TopMetal2 is left to the chip. Pins, pin shapes and the
outline stay those of the release, so the footprint check against the
release's views must pass.

Timing of a fix
~~~~~~~~~~~~~~~

A 250 um hop of spare wiring costs about 0.4 ns at the slow corner, so a
path can take a spare only with about that much setup slack for each hop.
The two-lane block's fix is timed at 9 ns for the speed grade
(``hussar_feq_111``) as well as at 10 ns, and the one-lane product's at
10 ns. *Hussar-FEQ specification*, section Size case, lists for each unit
the share of registers below one and two hops. ``make size-case`` and
``make DESIGN=hussar_feq_2k size-case`` read it from the database of the
release that the fix starts from, with the parasitics of its sign-off. On
release 2.3's databases (run 35) no unit of either product lacks one hop on
most of its registers:

==================  ======  =========  =============  ==============  =========
Product             Period  Registers  Below one hop  Below two hops  Worst
==================  ======  =========  =============  ==============  =========
two-lane block      9 ns    4,808      0              58              +0.411 ns
one-lane product    10 ns   2,848      0              0               +1.270 ns
==================  ======  =========  =============  ==============  =========

In the two-lane block the ingress is the tightest unit, with 29 of its 199
registers below two hops and the worst at +0.411 ns, on the header
select's paths from ``hdr_symbols``. A fix in the ingress must therefore
leave those paths as they are or stay within one cluster of the ingress.
Outside the ingress at most 11% of a unit's registers are below two hops
(lane 1's equalizer, 8 of 74). The two-lane figures rest on the parasitics
of run 35's sign-off at 9 ns. Hold at the fast corner, the electrical
checks and the sign-off of every level must pass again on the fixed
database, under the same limits.

Open items
----------

Each is listed in ``signoff/pending``, in *Hussar-FEQ verification* or in
this section. The first is a miss of a requirement, which keeps the
one-lane product from being signed off. The others do not bar sign-off.

=============================  =================================================================
Item                           Reason
=============================  =================================================================
one-lane latency after an      a miss of the requirements' bound of 14 cycles. An even 12-bit
input gap                      carrier leaves ``14 + g`` cycles after its bin behind a gap of
                               ``g`` cycles (section One-lane product). ``make
                               DESIGN=hussar_feq_2k latency-bound`` reads every carrier against
                               14 with input gaps and end bubbles and fails, and its figure
                               stands in ``signoff/pending``
global densities (``AFil.g``,  the chip's rules over its whole area, for both products; the
``TM2.c``)                     figures are in the two sections Fill and density, and each
                               density configuration lists them as pending
fill in the timing             the extraction and the views read no fill; an estimate keeps
                               positive slack (the two sections Fill and density)
sign-off's RTL comparison      531 of its compare points in the two-lane block (at both levels)
                               and 265 in the one-lane product rest on random cycles (run 35);
                               the project's equivalence check of each routed netlist is a
                               full proof
surviving mutants              two of the two-lane block and three of the one-lane product,
                               none of which a legal input shows; listed in *Hussar-FEQ
                               verification*, section Limits of the checks and section
                               One-lane product
``test_mode`` antenna and      the largest antenna figures and pin load of either product
load                           (run 35, two-lane block: 53.3 on Metal5 and 0.0327 pF,
                               one-lane product: 66.2 on Metal5 and 0.0363 pF; section Speed
                               grade, section Views)
the typical model              written, not compared with the block
the shift mode                 no timing model; its budgets are in section Scan
=============================  =================================================================

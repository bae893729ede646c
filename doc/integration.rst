Hussar-FEQ integration
======================

``hussar_feq`` is a flat hard macro on IHP SG13G2, 2,759.04 by 1,735.02 um,
with its origin at the lower left corner. It contains six SRAM macros and
47,531 standard cells, the clock tree and repair included, and no fill
cells counted. Signals are routed on Metal1 to Metal5, the supply grid ends
in TopMetal1 straps that are the block's supply pins, and TopMetal2 is left
to the chip.

The main line builds the speed grade at 111 MHz (section Speed grade
below), which is not yet signed off. The figures of these notes are those
of release 1.3, the last release signed off, at 100 MHz.

Release 1.3 is release 1.2's layout with a functional ECO that adds the
register ``VAR_FLOOR`` (section Release 1.3 below). Its views are written
from the ECO's database; the outline, the pins, the pin order, the grid and
the LEF are release 1.2's byte for byte. Figures that the ECO changed are
given in section Release 1.3 from run 17; every other figure below comes
from run 16 of the run table, release 1.2, built
by ``make signoff`` from a clean checkout of commit 59b63dc, unless a
section names another run. Run 16 has the routed layout of runs 14 and 15
(releases 1.0 and 1.1) and adds fill tiles to the GDS; every figure of
sign-off that the runs share is equal. The memories' Liberty views are the kit's own at
every corner, so none of the figures rests on an abstract or a typical-only
model.

Release 1.3
-----------

The ECO changes the figures below; run 17 built release 1.2 and the ECO
from one clean checkout (record *Release 1.3*). The block gains 703 cells
and loses 161, every other cell keeps its place, and chain 7 on
``cfg_clk`` takes the 18 floor registers (182 flops, section Scan).

====================================  ===========  ===========
Figure                                Release 1.2  Release 1.3
====================================  ===========  ===========
standard cells, tree and repair       47,531       48,073
setup slack, slow corner              +0.687 ns    +0.034 ns
hold slack, fast corner               +0.086 ns    +0.068 ns
setup slack, shift mode, slow corner  +25.63 ns    +24.74 ns
power, workload                       84.1 mW      84.3 mW
static drop, VDD                      0.069%       0.069%
cfg_clk minus clk, mean arrival       -0.047 ns    -0.015 ns
(typical)
fill's estimate, setup, slow corner   +0.612 ns    +0.017 ns
====================================  ===========  ===========

The Liberty models of release 1.3 differ from release 1.2's in the figures
of 38 of the 40 ports and buses, by the new extraction and the new loads of
the trees: on the ``clk`` ports by at most 0.043 ns (setup of ``bin_valid``
and ``bin_sym_start``, slow corner).
The ``cfg_clk`` ports differ more: the AXI inputs that reach the new
register and the copied read-back logic need up to 2.48 ns more setup at
the slow corner (``s_axi_awaddr``, 1.37 ns typical, 0.74 ns fast), within
their budget of 9 ns, and the AXI outputs leave up to 0.22 ns later, since
the new clock leaves load one branch of the ``cfg_clk`` tree. The minimum
periods of both clocks carry the new worst path. ``eco/liberty_compare.py``
of release 1.3's commit sets the two models side by side pin by pin. The ``check-liberty`` of the
ECO's views passes at every port within 0.0039 ns.

Speed grade
-----------

The speed grade serves a chip whose receive spine, the FFT and the LDPC
decoder included, runs at 111 MHz: ``clk`` at 9 ns and ``cfg_clk``, divided
by two, at 18 ns. The same layout is to sign off at 100 MHz too, so one
macro serves both chips. Its outline, pins, pin shapes and pin order are
release 1.3's, which ``make check-views`` holds byte for byte for the pin
order and shape for shape for the pins, so the chip takes the grade in the
same place; the LEF may differ in the pins' antenna figures and the
obstructions. The port budgets are those of release 1.3 in absolute time.
On run 20 the views' check found 314 pins with other antenna figures and no
obstruction changed. The views, insertion delays, drop and density of the
grade are given here once its sign-off has run.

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
holds the views to the layout, the documents and sign-off; ``make signoff``
runs it last (record *Hand-off views*).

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
=============================  =========================================  ===================================

The corners are those of sign-off: slow (1.08 V, 125 C, capacitance times
1.12), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, capacitance times
0.88). The models are of the functional mode, with ``scan_en`` and
``test_mode`` held low; the shift mode has no model, and its port budgets
are in section Scan. The SDC sources nothing and names no path outside the
view set. On the models of run 16 the largest difference from the block's
own slack at any port, model minus block, is +0.0039 ns of setup and
+0.0033 ns of hold; ``check-liberty`` fails at 0.01 ns. Every signal
input's pin capacitance in the slow model is at most 0.0104 pF, since
each port reaches a port buffer beside its pin; ``clk`` has 0.0244 pF
and ``test_mode``, which has no port buffer, 0.0307 pF.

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
power (84.1 mW at the typical corner): 0.069% (0.83 mV) on ``VDD`` and
0.040% (0.48 mV) on ``VSS``. The chip's add, from its pads to the crossings, may
therefore take up to 2.93% (35.2 mV) on ``VDD`` and 2.96% (35.5 mV) on ``VSS``.

Clocks
------

``clk`` runs at 10 ns in release 1.3 and at 9 ns in the speed grade.
``cfg_clk`` runs at twice that period and is divided from ``clk``
at the chip top, in phase: each of its rising edges falls on a rising edge
of ``clk``. The two clocks are timed together, with no synchronizer between
them. The chip must hold the skew between the ``clk`` and ``cfg_clk`` pins
of the block to at most 0.3 ns, either way, at the slow, the typical and the
fast corner alike; the block's constraints add that 0.3 ns to the setup and
hold uncertainty of every path between the two clocks.

The insertion delay is measured by ``make clock-report`` from the clock pin
to the clock pins of the registers, with parasitics extracted as sign-off
extracts them and propagated clocks. Each sink counts with the midpoint of
its early and late arrival, which takes the 5% derates back out; early and
late give the extremes with the derates. The memories are clocked from the
``clk`` tree ahead of the registers and are listed apart. Skew is the spread
from the earliest to the latest sink. All times are in ns.

======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
Corner  Clock        Sinks      Count  Min    Mean   Max    Skew   Early  Late
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
slow    ``clk``      registers  4,586  1.880  1.985  2.121  0.242  1.786  2.227
slow    ``clk``      memories   6      0.550  0.803  1.137  0.587  0.523  1.194
slow    ``cfg_clk``  registers  164    1.945  1.950  1.956  0.011  1.848  2.054
typ     ``clk``      registers  4,586  1.212  1.270  1.352  0.140  1.152  1.420
typ     ``clk``      memories   6      0.365  0.522  0.732  0.367  0.347  0.769
typ     ``cfg_clk``  registers  164    1.220  1.223  1.227  0.007  1.159  1.288
fast    ``clk``      registers  4,586  0.824  0.872  0.927  0.103  0.783  0.974
fast    ``clk``      memories   6      0.262  0.365  0.511  0.248  0.249  0.536
fast    ``cfg_clk``  registers  164    0.831  0.835  0.838  0.007  0.789  0.880
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====

The chip balances its own registers against the block's at the block's
pins, so a clock pin leads the chip's registers of that clock by the block's
mean insertion delay. The ``cfg_clk`` tree starts with a chain of ten
buffers at its root, which delays it to meet the ``clk`` tree: ``cfg_clk``
minus ``clk`` reads -0.035 ns at the slow, -0.047 ns at the typical and -0.037 ns at the fast corner. The clock report fails when either gap passes
0.1 ns, the share of the 0.3 ns that the specification gives the block. With
both pins held within 0.3 ns, the chip can balance both clocks against the
same registers of its own.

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
use), ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Every register is
a scan flop, stitched into eight chains. Chains 0 to 6 are on ``clk`` and
chain 7 is on ``cfg_clk``, so no chain crosses clocks and none contains a
lockup latch. Every flop of a chain captures on the rising edge, and no
chain ends on the first stage of a reset synchronizer.

=====  ===========  ===============  ================  =====
Chain  Clock        Input            Output            Flops
=====  ===========  ===============  ================  =====
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``   655
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``   655
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``   655
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``   655
4      ``clk``      ``scan_in[4]``   ``scan_out[4]``   655
5      ``clk``      ``scan_in[5]``   ``scan_out[5]``   655
6      ``clk``      ``scan_in[6]``   ``scan_out[6]``   656
7      ``cfg_clk``  ``scan_in[7]``   ``scan_out[7]``   182
=====  ===========  ===============  ================  =====

Shift runs at 25 MHz: ``scan_en`` and ``test_mode`` are high, both clocks
run at 40 ns with coincident rising edges, and both raw resets are held
high. A bit applied to ``scan_in[n]`` before a rising edge leaves
``scan_out[n]`` after as many rising edges as the chain has flops,
uninverted. ``make scan-shift`` checks this for every chain in a four-state
simulation of the stitched netlist, and ``make signoff`` runs it on the
final netlist. The scan inputs and ``scan_en`` have an input budget of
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
4.0 + 1.985 = 5.985 ns after the edge at the ``clk`` pin. Every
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
outside the SRAMs and only Metal5 and TopMetal1 over them; the stage's own
tiles of 1 to 4 um then fill the narrow gaps on Metal1 to Metal5 that the
kit's fixed grid misses, 0.42 um from drawn metal. TopMetal2 is not filled.

The kit's density rules are not part of the block's sign-off: their global
minimums hold over the whole chip, and ``TM2.c`` asks for TopMetal2, which
the block leaves to the chip. ``make signoff`` runs them in a configuration
of their own (``make density``). On run 16 they read:

=========  =========  =======  =======  ===============================
Layer      Density    Minimum  Maximum  Windows of 800 um
=========  =========  =======  =======  ===============================
Activ      31.86%     35%      55%      none under 25% or over 65%
GatPoly    27.04%     15%      --       --
Metal1     35.02%     35%      60%      none under 25% or over 75%
Metal2     32.67%     35%      60%      none under 25% or over 75%
Metal3     32.52%     35%      60%      none under 25% or over 75%
Metal4     34.30%     35%      60%      none under 25% or over 75%
Metal5     34.70%     35%      60%      none under 25% or over 75%
TopMetal1  31.65%     25%      70%      --
TopMetal2  0.00%      25%      70%      --
=========  =========  =======  =======  ===============================

Every window of 800 um inside the block meets the kit's minimums and
maximums on every layer up to TopMetal1, so the chip's fill, which leaves
the macro alone, has nothing to mend inside it. The chip must bring Activ
and Metal2 to Metal5 to their 35% global minimums, and TopMetal2 to 25%,
over its whole area: the block gives Activ 31.86%, Metal2 to Metal5 32.52
to 34.70%, and TopMetal2 nothing. The chip's fill step must leave the
block's outline alone on every layer up to TopMetal1, and the chip's own
TopMetal2 straps and fill count towards TopMetal2 over the block.

Sign-off's extraction, and so every figure and view here, reads the routed
DEF, which holds no fill shapes: the SPEF and Liberty views leave the fill's
capacitance out. ``make fill-timing`` estimates it (record *Fill of the
block*, section The fill's effect on timing) and keeps positive slack in
both modes at every corner on run 16: setup +0.612 ns at the slow corner
(+0.689 ns without the fill, in the same script) and hold +0.088 ns at the
fast corner (+0.086 ns without). The views leave the fill out, so by this
estimate a path of the models may be up to 0.08 ns optimistic at the slow
corner; no path inside the block loses more than that.

Open items
----------

Each is listed in ``signoff/pending`` under the density configuration, in
*Hussar-FEQ verification* or in this section; the block's sign-off has none
open.

===================================  ===========================================================
Item                                 Reason
===================================  ===========================================================
global densities (``AFil.g``,        the chip's rules over its whole area; the block's figures
``M2.j`` to ``M5.j``, ``TM2.c``)     are in section Fill and density, and the density
                                     configuration lists them as pending
fill in the timing                   the extraction and the views read no fill; an estimate
                                     keeps positive slack (section Fill and density)
sign-off's RTL comparison            531 of its compare points rest on random cycles; the
                                     project's equivalence check of the same netlist is a full
                                     proof
two surviving mutants                listed in *Hussar-FEQ verification*, limits of the checks
the typical model                    written, not compared with the block
the shift mode                       no timing model; its budgets are in section Scan
===================================  ===========================================================

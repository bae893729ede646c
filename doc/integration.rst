Hussar-FEQ integration
======================

``hussar_feq`` is a flat hard macro on IHP SG13G2, 2,759.04 by 1,735.02 um,
with its origin at the lower left corner. It contains six SRAM macros and
47,284 standard cells, the clock tree and repair included. Both wide
interfaces sit on the south edge, below the packer, and every other port
sits on the west edge. Signals are routed on Metal1 to Metal5, the supply
grid ends in TopMetal1 straps that are the block's supply pins, and
TopMetal2 is left to the chip.

Figures below come from run 11 of the run table and its sign-off unless a
section names another run. Run 12 changed only register names, so its
layout is that of run 11. Run 13 adds an eleventh stage to the ``cfg_clk``
delay chain, and its sign-off with the filled GDS had not ended at this
revision, so the clock figures of run 13 below are the project's clock
report and not yet sign-off's. The memories' Liberty views are the kit's own at every
corner, so none of the figures rests on an abstract or typical-only model.

Views
-----

``make views`` writes the views below into ``build/views/`` from the final
database, with the checksum list ``SHA256SUMS`` (``sha256sum -c SHA256SUMS``
verifies a copy), and ``make signoff`` builds them. Each corner is written
in a session of its own, with only that corner's Liberty loaded, so that the
fast model does not take the slow corner's clock latency. The timing models
are written from a copy of the functional constraints without
``set_driving_cell``, with the kit's cut resistances and with the
capacitance scaled to each corner as sign-off scales it. ``make
check-views`` holds the views to the layout, the documents and sign-off
(record *Hand-off views*).

==========================  ===============================================  ==============================
File                        Contents                                         Checked against
==========================  ===============================================  ==============================
``hussar_feq.gds``          layout with the memories merged and the kit's    sign-off's DRC, LVS and
                            fill in the top cell                             density on the same file
``hussar_feq.lef``          abstract: signal pins with antenna areas,        ``check-lef``: the DEF, the
                            ``VDD`` and ``VSS`` straps on TopMetal1 as       GDS and the pin order
                            pins, obstructions on Metal1 to Metal5
``hussar_feq_slow.lib``     timing model, slow corner (cells and             ``check-liberty``: the block's
                            memories ``slow_1p08V_125C``)                    port slacks at sign-off
``hussar_feq_fast.lib``     timing model, fast corner (cells                 ``check-liberty``, as above
                            ``fast_1p32V_m40C``, memories
                            ``fast_1p32V_m55C``)
``hussar_feq_typ.lib``      timing model, typical corner                     not compared
``hussar_feq.v``            netlist without the cells that have no signal    the equivalence check proves
                            pins, such as fill cells                         the routed netlist equal to
                                                                             the RTL
``hussar_feq_*.spef``       extracted parasitics, slow, typical and fast     --
``hussar_feq.sdc``          functional constraints in one file, with the     ``check-sdc``: the budgets
                            reference registers of the port budgets          and clocks below
``hussar_feq_pins.csv``     every pin with direction, edge, layer and        ``check-lef``
                            centre, sorted along each edge
==========================  ===============================================  ==============================

The models are of the functional mode, with ``scan_en`` and ``test_mode``
held low. The shift mode has no view. The SDC sources nothing and names no
path outside the view set.

Outline and pins
----------------

No pins are placed on the north and east edges. Every signal pin is a
rectangle on a track at the edge of the outline, 0.2 um wide and 0.72 um
deep, at a pitch of 6.72 um.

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

Clocks
------

``clk`` runs at 10 ns. ``cfg_clk`` runs at 20 ns and is divided from ``clk``
at the chip top, so that each of its rising edges falls on a rising edge of
``clk``. The two clocks are timed together, with no synchronizer between
them. The chip must hold the skew between the ``clk`` and ``cfg_clk`` pins of
the block to at most 0.3 ns in every corner, and the block's constraints add
that 0.3 ns to the uncertainty of every path between the two clocks.

The insertion delay is measured from the clock pin to the clock pins of the
registers, with extracted parasitics and propagated clocks. Each sink counts
with the midpoint of its early and late arrival, which takes the 5% derates
back out. Early and late give the extremes with the derates. The memories
are clocked from the ``clk`` tree ahead of the registers and are listed
apart. Skew is the spread from the earliest to the latest sink. All times are
in ns.

======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
Corner  Clock        Sinks      Count  Min    Mean   Max    Skew   Early  Late
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====
slow    ``clk``      registers  4,586  1.730  1.835  1.947  0.216  1.644  2.044
slow    ``clk``      memories   6      0.545  0.795  1.103  0.559  0.517  1.159
slow    ``cfg_clk``  registers  164    1.802  1.822  1.830  0.028  1.712  1.922
fast    ``clk``      registers  4,586  0.781  0.820  0.859  0.078  0.742  0.902
fast    ``clk``      memories   6      0.246  0.365  0.517  0.271  0.233  0.543
fast    ``cfg_clk``  registers  164    0.785  0.789  0.792  0.006  0.746  0.831
======  ===========  =========  =====  =====  =====  =====  =====  =====  =====

The chip balances its own registers against the block's at the block's pins,
so a clock pin leads the chip's registers of that clock by the block's mean
insertion delay. The ``cfg_clk`` tree starts with a chain of ten buffers at
its root, which delays it to meet the ``clk`` tree: their mean register
arrivals differ by 0.013 ns at the slow corner and 0.031 ns at the fast
corner. With both pins held within the 0.3 ns above, the chip can therefore
balance both clocks against the same registers of its own.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each enters only a two-flop synchronizer on its own clock, which asserts
and releases the domain's reset at clock edges. Both clocks must therefore
run while a reset is held. The minimum low times count the synchronizer
cycles.

=============  ===========  ============================  ============
Reset          Clock        Minimum low time              Pin budget
=============  ===========  ============================  ============
``rst_n``      ``clk``      4 ``clk`` cycles (40 ns)      input 4.0 ns
``cfg_rst_n``  ``cfg_clk``  4 ``cfg_clk`` cycles (80 ns)  input 9.0 ns
both           --           the longer of the two         --
=============  ===========  ============================  ============

What each reset alone does is stated in *Hussar-FEQ specification*, section
Resets. In test mode (``test_mode`` high) the raw resets bypass the
synchronizers and reach the registers directly.

Scan
----

Every register is a scan flop, stitched into eight chains. Chains 0 to 6 are
on ``clk`` and chain 7 is on ``cfg_clk``, so no chain crosses clocks and
none contains a lockup latch. Every flop of a chain captures on the rising
edge, and no chain ends on the first stage of a reset synchronizer.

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
7      ``cfg_clk``  ``scan_in[7]``   ``scan_out[7]``   164
=====  ===========  ===============  ================  =====

In shift mode ``scan_en`` and ``test_mode`` are high, both clocks run at
40 ns with coincident rising edges, and both raw resets are held high. A bit
applied to ``scan_in[n]`` before a rising edge leaves ``scan_out[n]`` after
as many rising edges as the chain has flops, uninverted. ``make
scan-shift`` checks this for every chain in a four-state simulation of the
stitched netlist, which starts from unknown register states and takes about
a second. It passes on ``3_place.v`` and on ``6_final.v`` of the run. The scan
inputs have an input budget of 4.0 ns and the outputs an output budget of
4.5 ns, each on its own chain's clock. A chip that joins chain 7 with a
chain on ``clk`` must time that link itself. The two trees' mean arrivals lie within
0.031 ns of each other, but the spread of the ``clk`` registers (0.216 ns at
the slow corner) and the pin skew allowed between the clocks remain, so a
link from ``scan_out[7]`` into a ``clk`` chain needs a lockup latch or its
own hold check at the chip.

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. They run
north to south over the full height of the block (y = 0 to 1,735.02 um),
2.2 um wide, and alternate
between the nets every 18.9 um, so each net has 72 straps at a pitch of
37.8 um. The first ``VSS`` strap is centred at x = 30.08 um and the first
``VDD`` strap at x = 48.98 um. The pin order file lists every strap.

TopMetal2 is left to the chip. The chip's east-west TopMetal2 straps must
cross the block's TopMetal1 straps, with vias at every crossing, at the
pitch of the power sources in the sign-off configuration, because the
block's static drop is checked with the supply fed only at those points.
That pitch is 200 um per net, with ``VDD`` straps centred at y = 50, 250 and
so on to 1,650 um, and ``VSS`` straps at y = 150, 350 and so on to 1,550 um.
The drop along TopMetal1 and below is the block's share of the 3% budget per
rail, and the chip's drop up to those crossings is the chip's share.

Fill and density
----------------

The block has fill cells in its rows but no Activ, GatPoly or metal fill,
and its GDS does not meet the kit's minimum densities on its own: on the
final GDS of run 11 Activ reads 30.3% (35% needed), Metal1 22.6%, Metal2 to
Metal5 11.2 to 16.3% (35% needed) and TopMetal1 11.5% (25% needed); no layer
exceeds a maximum. The chip's fill step must therefore fill the block's
area on every layer up to TopMetal1, and the chip's timing must be run with
that fill extracted. The block's timing views do not include fill
capacitance. The LEF's obstructions cover the whole outline on Metal1 to
TopMetal1 for routing only; they are not a fill keep-out.

Port budgets
------------

The budgets are those of *Hussar-FEQ interface*, section Ports. Each counts
from the mean arrival of the clock at the block's registers, not from the
clock pin, so the insertion delay above lies between the pin and the
reference. At the slow corner, for example, a bin may reach its pin up to
4.0 + 1.835 = 5.835 ns after the edge at the ``clk`` pin. Every minimum delay
is 0, so an input must hold until the edge has reached the registers.

=============================================  =====  ===========  =====================
Ports                                          Edge   Clock        Budget
=============================================  =====  ===========  =====================
``bin_*`` inputs                               south  ``clk``      input 4.0 ns
``bin_ready``                                  south  ``clk``      output 4.5 ns
``llr_valid``, ``llr_data``, ``llr_last``      south  ``clk``      output 4.5 ns
``llr_ready``                                  south  ``clk``      input 4.5 ns
``hdr_valid``, ``hdr_table``, ``hdr_symbols``  west   ``clk``      input 5.5 ns
``s_axi_*``                                    west   ``cfg_clk``  9.0 ns each way
``test_mode``                                  west   --           static
``scan_en``, ``scan_in[6:0]``                  west   ``clk``      input 4.0 ns (shift)
``scan_out[6:0]``                              west   ``clk``      output 4.5 ns (shift)
``scan_in[7]``                                 west   ``cfg_clk``  input 4.0 ns (shift)
``scan_out[7]``                                west   ``cfg_clk``  output 4.5 ns (shift)
=============================================  =====  ===========  =====================

An output budget of 4.5 ns means that the output is valid 4.5 ns before the
next edge reaches the block's registers. The resets' budgets are given
above.

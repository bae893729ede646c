Hussar-FEQ interface
====================

This document gives what is seen at the ports and registers of
``hussar_feq``, fully enough to verify the block from. Formats, equations and
the segment rules are in the specification. The one-lane product
``hussar_feq_2k`` has the same ports, registers and rules, except where
section One-lane product says otherwise.

Ports
-----

Timing is at the block's pins, against the clock named, with the limits of the
specification's sign-off files: the speed grade's periods first, then those of
the block's own limits. The port budgets are the same in both.
``LANES = 2``.

==================  ===  =====  ===========  ========================  ======================================
Port                Dir  Width  Clock        Budget                    Meaning
==================  ===  =====  ===========  ========================  ======================================
``clk``             in   1      --           9 ns, or 10 ns            core clock
``cfg_clk``         in   1      --           18 ns, or 20 ns, edges    configuration clock, ``clk`` divided
                                             on ``clk``                by two
``rst_n``           in   1      ``clk``      input 4.0 ns              core reset, active low, synchronized
``cfg_rst_n``       in   1      ``cfg_clk``  input 9.0 ns              configuration reset, active low
``test_mode``       in   1      --           static                    1 in test, 0 in functional mode
``scan_en``         in   1      ``clk``      input 4.0 ns (shift)      scan shift enable
``scan_in[7:0]``    in   8      per chain    input 4.0 ns (shift)      chain 7 is on ``cfg_clk``
``scan_out[7:0]``   out  8      per chain    output 4.5 ns (shift)     chain outputs
``bin_valid``       in   1      ``clk``      input 4.0 ns              beat valid
``bin_ready``       out  1      ``clk``      output 4.5 ns             beat ready, from a register
``bin_i[23:0]``     in   24     ``clk``      input 4.0 ns              lane ``l`` at ``[12l+11:12l]``
``bin_q[23:0]``     in   24     ``clk``      input 4.0 ns              lane ``l`` at ``[12l+11:12l]``
``bin_index``       in   12     ``clk``      input 4.0 ns              first carrier of the beat
``bin_sym_start``   in   1      ``clk``      input 4.0 ns              first beat of a symbol
``bin_pilot[1:0]``  in   2      ``clk``      input 4.0 ns              pilot flag per lane
``bin_header``      in   1      ``clk``      input 4.0 ns              header symbol
``llr_valid``       out  1      ``clk``      output 4.5 ns             word valid, from a register
``llr_ready``       in   1      ``clk``      input 4.5 ns              decoder ready
``llr_data``        out  120    ``clk``      output 4.5 ns             LLR ``i`` at ``[5i+4:5i]``
``llr_last``        out  1      ``clk``      output 4.5 ns             last word of a segment
``hdr_valid``       in   1      ``clk``      input 5.5 ns              select valid
``hdr_table``       in   2      ``clk``      input 5.5 ns              payload table
``hdr_symbols``     in   10     ``clk``      input 5.5 ns              payload symbol count
``s_axi_*``         --   --     ``cfg_clk``  9.0 ns each way           AXI4-Lite slave
==================  ===  =====  ===========  ========================  ======================================

The budgets of ``llr_ready`` and ``bin_ready``, which the requirements leave
open, are the neighbours' half-cycle figures: ``llr_ready`` arrives 4.5 ns
after the clock, and ``bin_ready`` must be valid 4.5 ns before it. Both ends
are registered inside the block. ``rst_n`` and ``cfg_rst_n`` enter only their
synchronizers, so their budget only bounds the first stage.

The AXI ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are no protection
inputs.

Bin link
--------

A beat transfers in a cycle with ``bin_valid`` and ``bin_ready`` both high.
``bin_ready`` is low during a core reset, the initialization sweep, a software
sweep and its wait, the hold after a short symbol, while the pipeline is
stalled by the LLR link, and in the cycle after a beat that waits in the skid
behind an inserted end bubble. The source may present a beat at any time and
must hold it until it transfers.

Every symbol starts with a beat whose ``bin_sym_start`` is set and carries its
plan's carriers in order from 0, ``LANES`` per beat. ``bin_header`` is the same
for every beat of a symbol; it is read at the symbol start. ``bin_pilot[l]``
marks carrier ``k + l`` of the beat as a pilot.

LLR link
--------

A word transfers in a cycle with ``llr_valid`` and ``llr_ready`` both high.
Words leave in stream order. ``llr_last`` marks the last word of each header
and payload segment. The decoder may hold ``llr_ready`` low for any time; the
block then stalls and, once its skid is full, lowers ``bin_ready``.

Header select
-------------

``hdr_valid`` is sampled every cycle outside core reset. A select with
``hdr_symbols = 0`` is ignored. The select applies from the first carrier of
the next payload symbol-start beat that transfers, including one that
transfers in the same cycle as ``hdr_valid``. A select that arrives with a
header symbol start, or after it, belongs to that header's frame. A new header
or a core reset drops a pending select that was never applied, and a flush
keeps it. A select captured before a header start beat transfers is dropped
by that header, even one captured while that beat waits at the pins.

Registers
---------

All registers are 32 bits wide, on ``cfg_clk``, at word-aligned addresses.
Unlisted bits read 0 and are ignored on write. Register writes honour
``s_axi_wstrb``.

========  ==============  ====  ===========================================================  ==============
Address   Name            Type  Fields                                                       Reset
========  ==============  ====  ===========================================================  ==============
0x0000    ``ID``          RO    block identifier                                             0x46455101
0x0004    ``CTRL``        RW    [0] ``LMS_EN``, [1] ``DD_EN``, [2] ``NOISE_EN``,             0x0000000F
                                [3] ``PLAN_4096`` (1: 4,096 carriers, 0: 2,048)
0x0008    ``STEP``        RW    [3:0] ``MU_SHIFT``, [11:8] ``NOISE_SHIFT``                   0x00000404
0x000C    ``PILOT``       RW    [11:0] ``PILOT_I``, [27:16] ``PILOT_Q``, two's complement    0x00000400
0x0010    ``FRAME``       RW    [1:0] ``HDR_TABLE``, [11:8] ``HDR_SYMBOLS`` (0 reads as      0x00000100
                                written and acts as 1)
0x0014    ``INIT_VAR``    RW    [17:0] variance written by the sweeps                        0x00000100
0x0018    ``INIT_SCALE``  RW    [17:0] scale written by the sweeps                           0x000009FF
0x001C    ``CMD``         RW    write 1: [0] ``SWEEP``, [1] ``FLUSH``; read: [0] sweep       0x00000000
                                request busy, [1] flush request busy
0x0020    ``STATUS``      RO    [0] ``READY``, [1] ``SWEEP_ACTIVE``, [2] ``CORE_RESET``,     --
                                [3] ``SEL_PENDING``, [5:4] ``CUR_TABLE``, [6]
                                ``CUR_VALID``, [15:8] ``INDEX_ERRORS``
0x0028    ``VAR_FLOOR``   RW    [17:0] floor on the variance of the LLR scale                0x00000001
0x002C    ``REVISION``    RO    [7:0] ``METAL_REV``, metal revision of the layout            0x00000000
0x2000    ``TABLE``       WO    table ``t = addr[12:11]``, word ``addr[10:2]`` holds         --
to                              carriers ``8w`` to ``8w+7``, carrier ``8w+n`` at bits
0x3FFF                          ``[4n+3:4n]``
========  ==============  ====  ===========================================================  ==============

The reset values of ``INIT_VAR`` and ``INIT_SCALE`` agree: 0x9FF is the
specification's scale of a variance of 256.

``VAR_FLOOR`` was added in release 1.3. The noise tracker takes the reciprocal of ``max(v', VAR_FLOOR, 1)``
for a carrier's new scale, so the floor caps the scale of a carrier whose
variance has fallen below it. The stored variance is not changed. At the
reset value, and at 0, every result equals that of release 1.2. The floor
bounds only the scales that the noise tracker computes. The sweeps write
``INIT_SCALE`` as it stands, and with ``NOISE_EN`` low no scale is computed,
so a new floor then changes no scale. For the bound to hold after a sweep,
software must write ``INIT_SCALE`` no larger than the specification's scale
of ``z = VAR_FLOOR``.

``REVISION`` was added in release 2.2 and reads the same in both products.
``METAL_REV`` reads 0 in release 2.2 and is raised by each later metal-only
change. Its bits are not set by a reset. Each comes from a constant that
metal alone can change, a tie-high and a tie-low cell placed side by side
with the bit's net on one of them. A write to ``REVISION`` answers SLVERR
and changes nothing.

``STATUS`` reads the core domain directly. ``READY`` is high once the core is
out of reset and its initialization sweep has ended. ``SWEEP_ACTIVE`` is high
during a software sweep and its wait, not during the initialization sweep.
``CORE_RESET`` is high while the core domain is held in reset. ``CUR_TABLE``
and ``CUR_VALID`` give the table of the last symbol that started, and keep it
after that symbol's last beat until the next symbol start or a flush
(``CUR_VALID`` low: none, or masked for want of a select, and the table in
``CUR_TABLE`` is then free). ``INDEX_ERRORS`` saturates at 255 and clears only
with the core reset. A ``CMD`` busy bit is high from the write that raises
the request until the core's acknowledge has fallen again. The sweep request
is acknowledged when its sweep ends, so a core reset during the wait or the
sweep leaves it pending.

Responses
~~~~~~~~~

=====================================================  ============================================
Access                                                 Response
=====================================================  ============================================
read or write of a listed register                     OKAY
write to ``ID``, ``STATUS`` or ``REVISION``            SLVERR, nothing changes
read of the ``TABLE`` window                           SLVERR, data 0
table write with ``s_axi_wstrb`` not 0xF               SLVERR, nothing written
table write to a table in use                          SLVERR, nothing written
other table write                                      OKAY once the word is in the SRAM
any other address                                      SLVERR (reads return 0)
=====================================================  ============================================

Where requests meet
-------------------

The slave takes one write and one read at a time. It raises ``s_axi_awready``
and ``s_axi_wready`` together for one cycle, one ``cfg_clk`` cycle after both
address and data are valid, and raises ``s_axi_arready`` one cycle after
``s_axi_arvalid`` when no read response is waiting. Every AXI output comes
from a register. Back-to-back accesses of one kind take two ``cfg_clk``
cycles each. A register address whose bits ``[1:0]`` are not 0 is an unmapped
address; in the ``TABLE`` window those bits are ignored. A write with a zero
strobe to a read-write register answers OKAY and changes nothing. After a
table write, the next write is taken only once the core's acknowledge has
fallen.

================================================  ============================================================
Case                                              Outcome
================================================  ============================================================
AXI read and write in the same cycle              independent; a read of a register being written in that
                                                  cycle returns the old value
table write to the table in use                   refused with SLVERR. A table is in use when it is the
                                                  table of the last symbol that started (``CUR_TABLE``
                                                  with ``CUR_VALID``; header symbols use ``HDR_TABLE``),
                                                  the table of a pending select, or the table of an
                                                  earlier symbol whose beat still waits in stage 1 for
                                                  its table read, until the first advancing edge after
                                                  the later symbol's start transfers
table write to a table selected in the same       the write is checked before the select is captured, so
cycle                                             it is accepted; the select then sees the written word
table write to the table a symbol start applies   checked against the table in use before that beat; if
in the same cycle                                 not in use it is accepted, and the SRAM read of that
                                                  beat comes after the write
table write while the core is in reset or in      waits; carried out after the initialization sweep
its initialization sweep
table write during a software sweep               carried out normally
table write and a table read on one SRAM          the read wins; the write takes the next free cycle
``VAR_FLOOR`` written while beats transfer        let ``J`` be the number of beats of the symbol that have
                                                  transferred up to and including the ``clk`` edge at which
                                                  the slave accepts the write (``s_axi_awready`` and
                                                  ``s_axi_wready`` high with both valids). Numbering the beats
                                                  from 0, carriers of beat ``J`` and later get scales computed
                                                  with the new floor, carriers of beats before ``J - 9`` get
                                                  the old one, and the nine beats ``J - 9`` to ``J - 1`` (nine
                                                  carriers per lane) may get either. A scale shows in the
                                                  carrier's LLRs of the next symbol
``CMD.SWEEP`` while a sweep request is busy       ignored; the sweep runs once
``CMD.FLUSH`` while a flush request is busy       ignored; the segment ends once
``CMD.SWEEP`` and ``CMD.FLUSH`` in one write      both run; the flush acts on the stream point the packer
                                                  has reached, the sweep then waits as above
table select with a symbol start in one cycle     applies to that symbol
table select without a symbol start               pending until the next payload symbol start
two selects before a symbol start                 the later one applies
frame end against a full beat                     a beat that completes a word at its segment's end makes
                                                  that word the ``llr_last`` word; a remainder that does
                                                  not fit leaves in the next cycle
segment end with nothing left in the packer       one all-zero word with ``llr_last``
sweep requested with a partly filled word         the partial word and fill position are kept; the sweep
                                                  waits only for write-backs and complete words
``cfg_rst_n`` during a table write                the request is withdrawn; the core either wrote the word
                                                  before or does not write it; no other address is written
``rst_n`` during a table write                    the request stays pending and is carried out after the
                                                  initialization sweep
================================================  ============================================================


One-lane product
----------------

``hussar_feq_2k`` is ``hussar_feq`` with ``LANES = 1``, built for the
2,048-carrier band plans. The specification derives its figures in its
section One-lane product. Every symbol carries carriers 0 to 2,047, one per
beat, and ``bin_index`` gives the beat's carrier.

Ports
~~~~~

These ports differ from the two-lane block.

=====================  ===  =====  ===========  =======================================
Port                   Dir  Width  Clock        Meaning
=====================  ===  =====  ===========  =======================================
``bin_i[11:0]``        in   12     ``clk``      I of the beat's carrier
``bin_q[11:0]``        in   12     ``clk``      Q of the beat's carrier
``bin_pilot``          in   1      ``clk``      pilot flag of the beat's carrier
``bin_index[10:0]``    in   11     ``clk``      the beat's carrier
``scan_in[4:0]``       in   5      per chain    chain 4 is on ``cfg_clk``
``scan_out[4:0]``      out  5      per chain    chain outputs (tied low in the RTL)
=====================  ===  =====  ===========  =======================================

The clocks and the port budgets in functional mode are below. In scan shift
both clocks run at 40 ns. Every other port keeps the clock and budget of the
Ports table.

==================  ===========  =====================================
Ports               Clock        Period or budget in ``func``
==================  ===========  =====================================
``clk``             --           10 ns
``cfg_clk``         --           20 ns, edges on ``clk``
``bin_*`` inputs    ``clk``      input 4.0 ns
``hdr_*``           ``clk``      input 5.5 ns
``llr_*`` outputs   ``clk``      output 4.5 ns
``s_axi_*``         ``cfg_clk``  9.0 ns each way
==================  ===========  =====================================

Pins
~~~~

Both wide interfaces are on the south edge, the bins in the west half and the
LLR words in the east half, each in its neighbour's order. All other pins are
on the west edge. Layers and pitch are those of the two-lane block.

=================  ====================================================================
Edge               Pins in order
=================  ====================================================================
south, west half   from the west: ``bin_i[11:0]``, ``bin_q[11:0]`` and
                   ``bin_index[10:0]``, each from its MSB, then ``bin_sym_start``,
                   ``bin_header``, ``bin_pilot``, ``bin_valid`` and ``bin_ready``
south, east half   from the west: LLR 0 to LLR 23 of ``llr_data``, each from its MSB,
                   then ``llr_last``, ``llr_valid`` and ``llr_ready``
west               from the south: ``hdr_valid``, ``hdr_table``, ``hdr_symbols``, the
                   AXI4-Lite ports in the order in which the two-lane block's Ports
                   section lists them, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
                   ``scan_en``, ``clk``, ``cfg_clk``, and ``scan_in`` and ``scan_out``
                   of chains 0 to 4 in pairs, each bus from its MSB
=================  ====================================================================

Registers
~~~~~~~~~

These registers differ from the two-lane block. Every other register and
response is as described in Registers.

========  ===========  ====  ===========================================================  ==========
Address   Name         Type  Fields                                                       Reset
========  ===========  ====  ===========================================================  ==========
0x0000    ``ID``       RO    identifier of the one-lane product                           0x46455102
0x0004    ``CTRL``     RW    [0] ``LMS_EN``, [1] ``DD_EN``, [2] ``NOISE_EN``, and         0x00000007
                             [3] ``PLAN_4096``, which reads 0 and ignores writes
0x2000    ``TABLE``    WO    table ``t = addr[12:11]``, word ``w = addr[10:2]``. Words    --
to                           0 to 255 hold carriers ``8w`` to ``8w+7``, carrier ``8w+n``
0x3FFF                       at bits ``[4n+3:4n]``. Words 256 to 511 (``addr[10]`` set)
                             hold no carriers
========  ===========  ====  ===========================================================  ==========

A ``CTRL`` write answers OKAY and sets bits [2:0] whatever bit 3 holds.

=====================================================  ============================================
Access                                                 Response
=====================================================  ============================================
table write with a word index of 256 or more           SLVERR, nothing written
=====================================================  ============================================

LLR link
~~~~~~~~

Words transfer as described in LLR link. Each is a full 24-LLR word, except
the last word of a segment, which can be padded. With every carrier at
12 bits a word holds two carriers, an even one and the odd one after it. With
``llr_ready`` high and a gap-free stream of beats, an odd carrier's LLRs
transfer 13 cycles after its bin and an even carrier's 14 cycles after, so
every carrier meets the bound of 14.

These figures hold across segment ends. An end before a beat, a flush that
acts in the cycle in which the beat transfers among them, travels with that
beat into the pipeline, and the word that closes the old segment, padded or
all zeros, transfers 13 cycles after the beat. An end bubble is inserted
only ahead of a beat held after a short symbol and for a flush that acts in
a cycle without a beat. A beat that waits in the skid through a stall enters
with its end, and a flush does not act while a beat waits in the skid.

After a gap the even carrier's half word waits in the block until the next
carrier completes it, a segment end pads it or a flush ends the segment.
When no beat transfers for ``g`` cycles after an even carrier and the next
carrier has 12 bits, the even carrier's LLRs transfer ``14 + g`` cycles after
its bin. An end that comes with the even carrier's own beat sends the padded
word with ``llr_last`` after 13 cycles. These figures hold with
``llr_ready`` high, and a stall by the decoder adds to them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

These cases differ from, or add to, the table of Where requests meet.

================================================  ============================================================
Case                                              Outcome
================================================  ============================================================
table write and a table read on the table SRAM    the read wins, and the write takes the SRAM in the next
                                                  cycle, so it waits at most one cycle during traffic. The
                                                  one SRAM holds all four tables, so this applies to a write
                                                  of any table
sweep requested after an even carrier at 12 bits  the half word and fill position 12 stay in the block
                                                  through the wait and the sweep, and the first carrier
                                                  after the sweep completes the word
sweep requested after an odd carrier at 12 bits   no half word is kept
``VAR_FLOOR`` written while beats transfer        as for the two-lane block, with one carrier per beat, so
                                                  the nine beats ``J - 9`` to ``J - 1`` are nine carriers
================================================  ============================================================

Hussar-FEQ specification
========================

Hussar-FEQ is the per-carrier frequency-domain equalizer and soft demapper of
the G.hn receive path. It takes FFT bins on a valid/ready link, equalizes each
carrier with a one-tap complex coefficient, turns it into max-log LLRs and
packs the LLRs into 24-LLR words for the LDPC decoder. Each carrier's
coefficient, noise variance and LLR scale are kept in SRAM and updated once
per symbol. The block is one flat hard macro on IHP SG13G2, and the same
RTL is built in two products. The two-lane block, top module
``hussar_feq``, serves the 4,096- and 2,048-carrier band plans and is the
design that the requirements' exit criteria name. It is built as the speed
grade at 111 MHz (sign-off level ``hussar_feq_111``), and the same layout
signs off at 100 MHz under the block's own limits (level ``hussar_feq``).
The one-lane product, top module ``hussar_feq_2k``, serves the 2,048-carrier
plans at 100 MHz with a layout and sign-off level of its own.

This document describes the two-lane block. Section One-lane product gives
every point in which the one-lane product differs.

This document is the reference for the RTL, the reference model
and the testbench. Where the RTL and this document
disagree, the RTL is wrong.

Data flow
---------

Every cycle the FFT can present one beat of ``LANES`` consecutive carriers
(``LANES = 2``). Carrier ``k`` of a beat goes to lane ``k mod LANES``. A lane
reads the carrier's 64-bit state word, equalizes the bin, decides the nearest
constellation point, demaps the bin into 0 to 12 LLRs, and writes the updated
state back eleven cycles after the read. The packer joins the LLRs of all lanes,
lane 0 first, into 24-LLR words.

The LLR stream is cut into segments. A segment is either the header of a
frame (its header symbols) or the payload of a frame. The last word of every
segment carries ``llr_last``. The next segment starts at LLR 0 of a new word.

Units
-----

==================  =====================  ==========================================================
Unit                Module                 Function
==================  =====================  ==========================================================
Ingress             ``feq_ingress``        input register and skid, carrier count, symbol and
                                           segment tracking, table select, bubbles
Tone map            ``feq_tonemap``        two 1024x32 table SRAMs, table reads, AXI table writes
Carrier store       ``feq_carrier_store``  four 1024x64 state SRAMs, read issue, write-back with a
                                           one-entry write buffer per lane, sweeps
Equalizer           ``feq_equalizer``      ``y = w x``
LMS update          ``feq_lms``            ``w += mu e conj(x)``
Noise tracker       ``feq_noise``,         variance update, floor and LLR scale (pipelined
                    ``feq_floor_select``   reciprocal)
Demapper            ``feq_demapper``       max-log LLRs, scaled and saturated
Lane                ``feq_lane``           one lane, instantiated ``LANES`` times
Packer              ``feq_packer``         compaction, 48-slot buffer, fill loop, segment ends,
                                           output register and skid
Registers           ``feq_regs``           AXI4-Lite slave and configuration registers
                                           (``cfg_clk``)
Wrappers            ``feq_sram_1024x64``,  the only modules that instantiate kit cells or macros
                    ``feq_sram_1024x32``,
                    ``feq_clock_gate``,
                    ``feq_reset_sync``
Top                 ``hussar_feq``         instances and the clock-domain handshakes
==================  =====================  ==========================================================

Ports
-----

All ports are listed with their timing in the Hussar-FEQ interface, section
Ports. The core ports are summarized here for ``LANES = 2``.

=================  =====  =====  ===========================================================
Port               Dir    Width  Meaning
=================  =====  =====  ===========================================================
``clk``            in     1      core clock, 111 MHz (9 ns), or 100 MHz
``cfg_clk``        in     1      configuration clock, ``clk`` divided by two at the chip
                                 top, rising edges aligned with ``clk``
``rst_n``          in     1      core reset, active low
``cfg_rst_n``      in     1      configuration reset, active low
``test_mode``      in     1      reset bypass and test control, 0 in functional mode
``scan_en``        in     1      scan shift enable
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs (tied low in the RTL)
``bin_valid``      in     1      beat valid
``bin_ready``      out    1      beat ready (from a register)
``bin_i``          in     24     I of lane ``l`` at ``[12l+11:12l]``, two's complement
``bin_q``          in     24     Q of lane ``l`` at ``[12l+11:12l]``
``bin_index``      in     12     carrier index of the beat's first carrier
``bin_sym_start``  in     1      first beat of a symbol
``bin_pilot``      in     2      pilot flag of lane ``l`` at bit ``l``
``bin_header``     in     1      beat belongs to a header symbol
``llr_valid``      out    1      word valid (from a register)
``llr_ready``      in     1      decoder ready
``llr_data``       out    120    LLR ``i`` at ``[5i+4:5i]``, five-bit two's complement
``llr_last``       out    1      last word of a segment
``hdr_valid``      in     1      table select valid, one cycle
``hdr_table``      in     2      table of the frame's payload
``hdr_symbols``    in     10     payload symbols of the frame, 1 to 1023
``s_axi_*``        --     --     AXI4-Lite slave, 16-bit address, 32-bit data (``cfg_clk``)
=================  =====  =====  ===========================================================

Number formats
--------------

All values are two's complement unless marked unsigned. ``floor`` is the
greatest integer not above its argument. "Round half up" of ``p / 2^s`` is
``floor((p + 2^(s-1)) / 2^s)``, which is an arithmetic right shift after
adding half an LSB. ``satN`` clamps to the range of an ``N``-bit signed
integer.

=======================  ========  ====================================================
Quantity                 Bits      Format
=======================  ========  ====================================================
bin ``x`` (I, Q)         12 + 12   integer LSB units, -2048 to 2047
coefficient ``w``        14 + 14   ``w / 4096``, so 4096 is 1.0; range -2.0 to +2.0
equalized ``y``          12 + 12   same units as ``x``
decision or pilot ``r``  12 + 12   same units as ``x``
error ``e = r - y``      13 + 13   same units as ``x``
variance ``v``           18        unsigned, LSB squared, 0 to 262,143
LLR scale                18        ``[12:8]`` exponent ``xs`` (0 to 17), ``[7:0]``
                                   mantissa ``f`` (128 to 255), ``[17:13]`` zero;
                                   ``INIT_SCALE`` must hold a value of this form
LLR                      5         -15 to +15; a positive LLR favours bit value 0
=======================  ========  ====================================================

Carrier state word
~~~~~~~~~~~~~~~~~~

=========  ====================
Bits       Field
=========  ====================
``13:0``   ``w`` real part
``27:14``  ``w`` imaginary part
``45:28``  variance ``v``
``63:46``  LLR scale
=========  ====================

Carrier classes
---------------

The active table gives each carrier a four-bit code. Codes 1 to 12 give the
bits per carrier ``b``. Code 0 is masked, code 13 is pilot, and codes 14 and 15
are treated as masked.

A carrier is a **pilot** when its ``bin_pilot`` bit is set or its code is 13.
That single condition is decoded in the lane and used by every unit, so a flag
and a code can never disagree. A pilot carries no LLRs, its reference ``r`` is
the known pilot value (``PILOT_I``, ``PILOT_Q``), and its LMS and noise
updates run.

A carrier that is not a pilot and whose code is 0, 14 or 15 is **masked**. It
carries no LLRs and its state word is written back unchanged.

Any other carrier is a **data** carrier with ``b`` bits: ``mI = ceil(b/2)``
bits on I and ``mQ = floor(b/2)`` bits on Q. ``b = 1`` is BPSK on I, even ``b``
gives square QAM and odd ``b`` from 3 up gives rectangular QAM with the larger
side on I.

Equalizer
---------

The complex product uses integer arithmetic, so any factoring (three real
products, for example) gives the same result::

    pr = wr*xr - wi*xi
    pi = wr*xi + wi*xr
    yr = sat12(floor((pr + 2048) / 4096))
    yi = sat12(floor((pi + 2048) / 4096))

Constellation and labeling
--------------------------

Each dimension with ``m`` bits (``m`` from 0 to 6) has ``M = 2^m`` levels.
Let ``u = y + 2048`` (unsigned, 0 to 4095) and ``D = 4096 / M``. Level ``L``
(0 to ``M - 1``, from the most negative) is centred at ``u = L*D + D/2``.
The decision level is ``L = floor(u / D)``, the top ``m`` bits of ``u``, and
the decision point in ``y`` units is::

    c = (2L + 1) * 2^(11-m) - 2048

With ``m = 0`` the only point is ``c = 0``.

Level ``L`` carries the Gray label ``G = L xor (L >> 1)`` (``m`` bits). Bit
``j`` of a dimension (``j = 0`` is the most significant) is bit ``m-1-j`` of
``G``. A carrier's ``b`` bits are ordered I bits first, each dimension from
its most significant bit, then the Q bits. LLR 0 of the carrier is its I
dimension's most significant bit.

Examples, levels from the most negative: ``m = 1``: 0, 1. ``m = 2``: 00, 01,
11, 10. ``m = 3``: 000, 001, 011, 010, 110, 111, 101, 100.

Demapper
--------

The demapper computes, per bit, the max-log LLR: the difference between the
squared distance to the nearest point whose bit is 1 and the squared distance
to the nearest point whose bit is 0, scaled by the carrier's LLR scale. It is
exact on the grid below, not the linear approximation.

For a dimension with ``m >= 1`` bits:

* ``rho = ((u >> (6-m)) mod 64) - 32``, the offset from the decision point in
  units of ``D/64`` (-32 to 31). For ``m = 6`` this is exact; for fewer bits
  the low bits of ``u`` are dropped, since a five-bit LLR needs no more.
* For bit ``j``, let ``O`` be the level nearest to ``L`` whose label bit ``j``
  differs from that of ``L``. ``O`` is unique for Gray labels. Let
  ``k = O - L`` (nonzero, ``|k| <= 2^(m-1)``).
* ``lam = k * (64*k - 2*rho)``, an unsigned integer from 0 to 67,584. The
  squared-distance difference in units of ``(D/64)^2`` is ``64 * lam``.
* ``s = +1`` if label bit ``j`` of ``L`` is 0, else ``s = -1``.
* With the scale fields ``xs`` and ``f`` and ``sh = 2m + 6 - xs``
  (-9 to 18), let ``P = s * lam * f``. Then::

      LLR = sat15(floor((P + 2^(sh-1)) / 2^sh))   if sh > 0
      LLR = sat15(P * 2^(-sh))                    if sh <= 0

  where ``sat15`` clamps to -15 to +15. The LLR is in half-nat units
  (``2 (d1^2 - d0^2) / v``).

Pilots and masked carriers produce no LLRs.

LMS update
----------

For a data carrier the reference ``r`` is the decision point (``c`` per
dimension); for a pilot it is the pilot value. The error is ``e = r - y``
(13 bits, exact). With ``sa = MU_SHIFT + 8``::

    gr = er*xr + ei*xi
    gi = ei*xr - er*xi
    wr' = sat14(wr + floor((gr + 2^(sa-1)) / 2^sa))
    wi' = sat14(wi + floor((gi + 2^(sa-1)) / 2^sa))

The update runs on pilots when ``LMS_EN`` is set, and on data carriers when
``LMS_EN`` and ``DD_EN`` are both set. Otherwise ``w`` is kept.

Noise tracker and LLR scale
---------------------------

With ``a = NOISE_SHIFT``::

    E  = min(er^2 + ei^2, 262143)
    v' = E                                      if a = 0
    v' = v + floor((E - v + 2^(a-1)) / 2^a)    if a > 0

``v'`` always lies between ``v`` and ``E``. The new scale is the reciprocal of
``z = max(v', VAR_FLOOR, 1)`` as a float with an eight-bit mantissa::

    n  = floor(log2(z))            (0 to 17)
    xs = 17 - n
    f  = floor((2^25 - 1) / (z * 2^xs))    (128 to 255)

The update runs on data carriers and pilots when ``NOISE_EN`` is set;
otherwise ``v`` and the scale are kept. The scale that the demapper uses is
the one read with the state word, so a symbol's variance sets the LLRs of the
next symbol. The reciprocal is pipelined over the write-back path and never
sits on the LLR path.

Variance floor
~~~~~~~~~~~~~~

``VAR_FLOOR`` was added in release 1.3. Once a carrier's variance falls to a few LSBs, its scale is at the
top of its range and nearly every LLR saturates at 15, so a wrong hard
decision reaches the LDPC decoder at full confidence. The floor lets software
bound the scale to the noise that the band plan expects. It enters only
``z``, and the stored variance is ``v'`` as before. At the reset value of 1,
and at 0, ``z`` is release 1.2's ``max(v', 1)``.

The floor bounds only the scales that the noise tracker computes. The sweeps
still write ``INIT_SCALE``, and with ``NOISE_EN`` low every scale is kept.
The Hussar-FEQ interface, section Registers, gives the rule for
``INIT_SCALE`` under a floor.

Each noise unit keeps its own copy of ``VAR_FLOOR`` in an 18-bit register
on ``clk``, which takes the register's value at every edge. The stage-8
variance ``v'`` and the copy are normalized side by side (``feq_normalize``,
each with the zero test that gives the ``max(..., 1)``), the copy is
compared with ``v'`` in parallel, and the comparison selects the divisor
and exponent of the larger one ahead of division step 6. A carrier
therefore uses the floor that the copy holds before the edge at which it
leaves stage 8, which is the register's value one edge earlier. A write
that is accepted at edge ``T`` changes the register at that edge and the
copy at the next, so every beat that transfers after ``T`` gets the new
floor. Of the beats that transferred up to ``T``, those still in stages 1
to 7 or in the input skid also get it, and the one in stage 8 does not.
There are at most eight, since the skid holds one beat. The Hussar-FEQ interface states the resulting window
in its section Where requests meet.

Memories
--------

All six memories are kit macros with one-cycle access and registered read
data. Every read port is captured in a register at the macro's pins with no
logic between. Address and enable logic runs from stage-1 registers straight
into the macro pins, so the macro's own input latch is stage 2. ``A_BM`` is
tied high, ``A_BIST_EN`` low and ``A_DLY`` high in the wrappers.

===============  ====================================  =====  ===========================
Memory           Macro                                 Count  Contents
===============  ====================================  =====  ===========================
carrier state    RM_IHPSG13_1P_1024x64_c2_bm_bist      4      state words
bit allocation   RM_IHPSG13_1P_1024x32_c2_bm_bist      2      four tables of 4,096 codes
===============  ====================================  =====  ===========================

Carrier store
~~~~~~~~~~~~~

Carrier ``k`` lives in bank ``{k[1], k[0]}`` at address ``k[11:2]``. With two
lanes, lane 0 owns banks 0 and 2 and lane 1 owns banks 1 and 3. With one lane
and 4,096 carriers, the lane owns all four. The one-lane product, built for
2,048 carriers, has two banks (section One-lane product). A lane reads one
carrier in the cycle after its beat enters stage 1, and writes the updated word back from a stage-12 register, so
the macro latches the write 11 cycles after the read. Eleven is odd, so in a
gap-free stream the read and the write of a lane hit different banks.

When a read and a write-back meet on one bank, the read wins and the write
waits in the lane's one-entry write buffer. A buffered write goes to its bank
in the next cycle that has no read on that bank, ahead of any new write-back.

**The buffer never overflows.** Count only cycles in which the pipeline
advances; in a stalled cycle there is no read and no new write-back, so a
buffered write can only drain. Number the lane's valid beats of a run of
symbols in order. Consecutive valid beats use different banks: inside a symbol
the bank bit alternates with each beat, and a full symbol has an even number of
beats (1,024 or 2,048 with two lanes, 2,048 or 4,096 with one, a multiple of
four), so the alternation carries across symbol boundaries. The new write-back
of a cycle belongs to the read 11 cycles earlier, so the write-backs are the
same alternating sequence, delayed.

Suppose the buffer is empty at the start of a cycle. Only the new write can
meet the read, so at most one write enters the buffer, and it has the bank of
this cycle's read. Suppose instead that the buffer holds a write of bank
``B`` at the start of cycle ``t + 1``, which entered at ``t``. Then the read of
``t`` used bank ``B``, and the new write of ``t`` was that buffered write. In
cycle ``t + 1`` a read, if any, is the next valid beat and uses the other bank,
and a new write-back, if any, is the successor of the buffered one and also
uses the other bank. The buffered write therefore drains at once, and at most
the new write enters the buffer, again with the bank of this cycle's read. By
induction the buffer never holds more than one write, and every write waits at
most one advancing cycle. With one lane and four banks the same argument holds
with the banks in rotation, and with the one-lane product's two banks it holds
as written.

A symbol shorter than the plan would break the alternation and could let the
next symbol read a carrier before its write-back. The ingress therefore holds
the first beat of a symbol that follows a short symbol. The held beat enters
stage 1 at the twelfth advancing edge after the one at which the short
symbol's last beat entered, and a start that transfers after that edge is not
held. By then every write-back of the short symbol has reached its macro, so
the buffer is empty, and the next symbol reads every carrier's updated word.
This covers the odd-length case with more bubbles than it needs. A carrier is otherwise read
again only one symbol later, so a read never meets a pending write of the same
carrier.

A testbench assertion checks that no write-back arrives at a full buffer.

Tone map
~~~~~~~~

Table ``t``, carrier ``k`` lives in table SRAM ``t[1]`` at address
``{t[0], k[11:3]}``, nibble ``k[2:0]`` (bits ``4n+3:4n``). A word holds eight
carriers, so the active table's SRAM is read once in every four beats (on each
beat whose first carrier has ``k[2:0] = 0``) and the word is held for the
other three. The other SRAM, and the active one in its three free cycles, can
take an AXI table write.

Pipeline and latency
--------------------

The datapath advances on one registered enable, which drives the stage clock
gates and the SRAM enables. A beat with ``bin_valid`` low travels as a bubble,
so input gaps never stall the pipeline. Edges are counted from the edge at
which a beat transfers at the pins (edge 1, into stage 1).

=======  ===================================================  ==================================
Stage    Datapath                                             Write-back path
=======  ===================================================  ==================================
1        input register: bins, count, flags, table,
         segment markers
2        SRAM access (address logic from stage 1 into the
         macros' latches)
3        SRAM data captured at the macros: state word and
         table word
4        equalizer pre-adds and three products
5        equalizer sums, round, saturate (``y``)
6        ``y`` held                                           decision and error ``e``
7        ``y`` held                                           LMS products, ``E``
8        level, ``rho`` and the per-bit distance products     ``w'`` and ``v'``
9        products with ``f``, rounding, saturation            normalize ``v'`` and the floor,
                                                              compare, select, quotient bit 6
10       lane output register with the LLR count              quotient bits 5 and 4
11       packer: lane 1 merged at its offset                  quotient bits 3 and 2
12       packer: 48-slot buffer and fill position             quotient bits 1 and 0, write-back
                                                              register
13       output word register at the pins
=======  ===================================================  ==================================


A carrier at 12 bits transfers at the pins 13 cycles after its bin, when
``llr_ready`` is high and the packer carries no extra word. The requirement's
bound is 14. After a padded remainder (below), later words can leave one cycle
later, until a cycle forms no word.

Output link
~~~~~~~~~~~

The output word register loads whenever ``llr_valid`` is low or
``llr_ready`` is high. A one-word skid takes the word already on its way when
``llr_ready`` falls, and the pipeline enable is registered low while the skid
is occupied. No word is lost or sent twice. ``bin_ready`` and ``llr_valid``
come straight from registers, and no combinational path joins an input pin to
an output pin.

Ingress
-------

The block counts carriers itself. A beat with ``bin_sym_start`` set starts a
symbol at carrier 0, and each later beat advances the count by ``LANES``. The
count, not ``bin_index``, addresses the memories. A beat whose ``bin_index``
differs from the count increments the saturating counter ``INDEX_ERRORS``.
Beats before the first symbol start after reset, and beats after the last beat
of a symbol (count ``NC - LANES``, with ``NC`` 4,096 or 2,048 by
``PLAN_4096``) and before the next symbol start, are taken and dropped, and
also count as index errors.

Frames, tables and segments
---------------------------

A frame is ``HDR_SYMBOLS`` header symbols (``bin_header`` set) followed by its
payload symbols. Header symbols use table ``HDR_TABLE``. The header decoder
returns the payload's table and symbol count on ``hdr_valid``. A select is
captured whenever ``hdr_valid`` is high and ``hdr_symbols`` is not 0, and
applies from the first carrier of the next payload symbol-start beat that
transfers, including one that transfers in the same cycle. A later select
before that beat replaces it.

* **Header segment.** A header counter ``hc`` is 0 after reset, at every
  payload symbol start and at a flush. A header symbol start with ``hc`` at 0,
  with ``hc`` at or above ``HDR_SYMBOLS``, or with no header segment open
  starts a new header: ``hc`` becomes 1 and a header segment opens. Any other
  header symbol start increments ``hc``. The header
  segment ends after the last beat of the symbol that brings ``hc`` to
  ``HDR_SYMBOLS``.
* **Payload segment.** A payload symbol start with a select pending opens a
  payload segment with that select's table and count. Later payload symbols
  keep the table until the count is reached; the segment ends after the last
  beat of its last payload symbol. A payload symbol start with a select
  pending while a segment is still open ends that segment before the beat and
  opens a new one. A payload symbol start while a header segment is open ends
  that header before the beat. A payload symbol with no open segment and no
  select pending is masked throughout (no LLRs, states written back unchanged,
  pilot flags still honoured).
* **A header start ends an open segment.** When a header symbol starts a new
  header while a segment is open, the open segment ends before that beat.
  A pending select that was never applied is dropped at a new header.
* **A short last symbol.** When a symbol start arrives while the open
  segment's last symbol is still incomplete, the segment ends before that beat.
* **Software flush.** ``CMD.FLUSH`` ends the open segment at the point in the
  stream that the ingress has reached, ahead of any beat that transfers in the
  same cycle, and restarts the header count. A flush does not act while a
  beat waits in the skid. With no segment open a flush only clears
  ``CUR_VALID`` and is acknowledged at once. The rest of the
  symbol in progress and the later payload symbols of that frame have no
  open segment and are masked.

An end after a beat travels with that beat. In the two-lane block an end
before a beat, and a flush, travel down the pipeline as one inserted bubble
that carries the end. A beat that transfers in the cycle of such an end
waits a cycle in the skid and enters stage 1 one cycle later, so its
carriers at 12 bits leave 14 cycles after their bins.

At one lane an end before a beat, and a flush that acts in the cycle in
which a beat transfers, travel with that beat into stage 1. The packer then
closes the old segment's word and places the beat's LLRs from position 0 in
the same cycle. Only one word forms, because a one-lane beat brings at most
12 LLRs. At one lane an end bubble is inserted only ahead of a beat held
after a short symbol and for a flush that acts in a cycle without a beat. A
beat that waits in the skid through a stall enters with its end.

Every segment end produces exactly one word with ``llr_last``. With ``p``
the fill position before the slot that carries the end and ``n`` the LLR
count that the slot adds to the ending segment (0 for a bubble, and 0 for a
one-lane beat that carries an end before it):

* if ``(p + n) mod 24`` is not 0, the word that holds the segment's last LLR,
  padded with zero LLRs after it;
* else, if ``n`` is not 0, the word that this beat completed;
* else one all-zero word.

These rules depend only on the order of beats and ends, never on gaps or
stalls.

``hdr_table`` and ``hdr_symbols`` arrive 5.5 ns into a cycle of 9 ns, too
late to reach the segment registers through the select's decisions. A
select is decided in its own cycle from ``hdr_valid`` and the non-zero test
of ``hdr_symbols``, which set the end marker, ``bin_ready`` and the segment's
opening. Every new select loads ``sel_table`` and ``sel_symbols``. When a
symbol start takes a select, the next cycle reads the segment's table,
remaining count and last-symbol flag and the current table from those two
registers, and a beat that entered the skid or stage 1 with the select
carries a flag until its table is filled in at the next edge. The
outcome at the ports is the same as if the whole select were decided in the
flag's cycle, and no bubble is added. A remainder that does not fit in the word being sent leaves as a
padded word in the next cycle. The LLRs that arrive in that cycle are held in
the second half of the 48-slot buffer and leave one cycle later than they
otherwise would. At most one word leaves per cycle and words stay in order, so
the delay lasts until a cycle forms no word. With every carrier at
12 bits and two lanes, each beat fills exactly one word, so no remainder
word forms at a segment end.

Packer
------

Each cycle lane ``l`` delivers ``n_l`` LLRs (0 to 12) in carrier order. The
packer appends lane 0's and then lane 1's LLRs at the fill position ``p`` of a
48-slot buffer, and sends slots 0 to 23 as a word whenever 24 or more are
filled. The fill position updates every cycle as ``p = (p + n) mod 24``, where
``n = n_0 + n_1``; the counts come from the table three or more stages ahead,
so the slot selects are prepared early, but the loop itself stays one cycle.
At a segment end ``p`` returns to 0.

Sweeps
------

**Initialization sweep.** After the core reset ends, the block writes the
default word (``w = 4096 + 0j``, ``v = INIT_VAR``, scale ``INIT_SCALE``) into
every carrier and code 0 into every table entry, one address of all six
macros per cycle, 1,024 cycles in all. ``bin_ready`` stays low until the sweep
ends, and ``STATUS.READY`` then rises. An AXI table write waits until then.

**Software sweep.** ``CMD.SWEEP`` rewrites the carrier states alone. The
block first holds ``bin_ready`` low and waits until every beat already taken
has been written back and every complete word of those beats has left, which
takes 13 advancing cycles after the last beat taken. A partly filled word and
its fill position stay in the packer, and the segment continues after the
sweep with its LLRs intact. The sweep then takes 1,024 cycles, and
``bin_ready`` rises in the cycle after it. Table writes continue during a
software sweep. A sweep requested during a core reset starts after the
initialization sweep, and ``bin_ready`` can be high for one cycle between
the two.

Cell budget
-----------

The budget below is the planned size per unit, in cells of the kit library
after synthesis, before scan, the clock tree and repair. It was set from the
trial synthesis (the run table's *Trial synthesis at one and two lanes*),
which gave 40,633 cells with two lanes and 22,266 with one. The architecture
planned about 32,000; the exact max-log products of the demapper and the
48-slot packer account for the difference, so the planned size is corrected
to 41,000 cells and the function is kept. One lane would come near the old
figure but cannot carry the 4,096-carrier plan, so ``LANES`` stays at 2.

========================  ========  ================================================
Unit                      Budget    Sized by
========================  ========  ================================================
demapper, per lane        6,500     twelve products ``lam * f`` of 17 by 8 bits,
                                    rounding windows and saturation
LMS update, per lane      3,300     three products of 13 by 12 bits, shift, round
equalizer, per lane       2,800     three products of 14 by 12 bits, round, saturate
noise tracker, per lane   1,800     two squares, variance update, eight-bit divider
lane pipeline, per lane   900       valid, count and carrier registers
packer                    6,700     48 slots of 25 sources, output register and skid
carrier store             1,800     bank muxes, write buffers, sweep
ingress                   750       count, segment tracking, skid
registers                 700       162 flops and the AXI slave
tone map                  350       held word, nibble select, table writes
top                       300       stage-1 to stage-3 pipeline, end-flag delay
total                     41,000
========================  ========  ================================================

The hold repair into the SRAM inputs (about 320 delay cells) and scan are not
in the budget; the floorplan's margin covers them.

The lane pipeline carries only the carrier bits above the lane number (11
bits from stage 4 to the write-back with two lanes). The lane number is a
parameter of the lane and is tied below those bits at the write-back, so no
flop holds a bit that is constant within a lane. Synthesis had already
dropped the nine constant flops per lane of the earlier RTL, so the netlist
keeps its 40,633 cells and 4,750 registers (record *Carrier bits in the lane
pipelines*). The speed grade's RTL synthesizes to 41,682 cells and 4,808
registers (runs 20 to 22): the variance floor with each lane's copy, a stage-3
select register per lane and the header select's late flags (record *Timing
at 9 ns*).

Floorplan
---------

The outline is sized from the synthesized netlist with every flop counted at
the area of its scan twin. On the checkout of run 8 the cells take
644,448 um2. A margin of 20% for the clock trees, the hold repair into the
SRAM inputs and timing repair brings that to 773,337 um2, and the six SRAMs
add 1,336,150 um2. At the starting utilization of 45%, cells and macros over
the core, the core is 4.69 mm2, which at 1.6 to 1 gives 2,738.88 by
1,712.34 um, rounded to whole sites and rows. The die adds 10 um on every
side. The placed design of run 8 reads 42.9%, and 20.2% of the area outside
the macros holds standard cells. The outline is fixed at RTL freeze.

==========================  ===========================================================
Region                      Contents and size
==========================  ===========================================================
north row, R0               bank 0, table SRAM 0, bank 1, west to east, flush with the
                            core's north edge, pins facing south
second row, MX              bank 2, table SRAM 1, bank 3, pins facing north
lane channel                320 um between the rows: lane 0 west, the table read in the
                            centre, lane 1 east, each lane's units beside its banks
vertical channels           four of 188 um, one beside each row end and two between the
                            macros, for logic and the wires from the bins up and from
                            the lanes down
south band                  720 um: ingress under the bin pins, demappers, the packer
                            in the centre above the LLR pins, registers at the west
==========================  ===========================================================

Each row of three macros is 1,985.6 um wide, so the 753 um left over splits
into the four equal vertical channels. Every macro has a halo of 20 um. Each
inner channel gets a soft blockage at its mouth on the lane channel's side,
40 um into the lane channel and 40 um back into the channel, and the
blockages also cover the lane channel over the macro corners, 40 um past
each macro's edge. Global placement keeps out of them, while legalization
and repair may still use them. They took global routing from 39 tracks of
overflow to none (run table, *Channel mouths* and *Detailed routing*).

Pins
~~~~

The FFT and the decoder sit side by side below the block, so both wide
interfaces are on the south edge in their neighbours' order, on Metal2 at a
pitch of 6.72 um. From west to east: lane 0 ``bin_i`` and ``bin_q``, then
lane 1, each bus from its MSB; ``bin_index``, the flags, ``bin_valid`` and
``bin_ready``; then, east of the centre, LLR 0 to LLR 23 of ``llr_data``,
each LLR from its MSB, and ``llr_last``, ``llr_valid`` and ``llr_ready``. The
west edge, on Metal3, carries ``hdr_*``, the AXI4-Lite slave, the resets,
``test_mode``, ``scan_en``, both clocks and the scan ports.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide run north to
south at a pitch of 37.8 um and are the block's supply pins; TopMetal2 is
left to the chip. Over each SRAM, Metal5 straps 3 um wide at a pitch of 20 um
run east to west across the macro's upright Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and reach the TopMetal1 straps. Signals use Metal2
to Metal5.

The strap pitch follows from the current that a rail segment carries between
two feeds. The flow's vectorless estimate at the slow corner is 145 mW
(40 mW of it in the SRAMs), or about 120 mA. With straps at 37.8 um each
rail is fed every 37.8 um, and the estimate gives a worst static drop of
0.52% on VDD and 0.50% on VSS when the grid is fed over all its pins (run
table, *Power grid of the floorplan*). Each TopMetal1 strap carries about
2.3 mA. The chip's TopMetal2 straps cross the block's TopMetal1 straps at the
pitch of the sign-off configuration's power sources, and the drop along
TopMetal1 between crossings counts in the block's 3% per rail. These figures
are estimates until sign-off's drop analysis has run on the routed layout
with the workload's activity.

Clocks
------

``clk`` runs the datapath and all SRAMs. ``cfg_clk`` is the chip top's
divided clock, brought in at its own port: each of its rising edges coincides
with a rising edge of ``clk``, and the constraints time the two clocks
together, so paths between them are single-cycle paths with no synchronizer.
Configuration registers feed the core directly and are changed by software
only while the receive path is idle. The receive path is idle when no symbol
is open and the last beat taken is 13 advancing cycles past. A setting
written then applies from the next symbol start, and ``FRAME`` is read at
every header symbol start. ``VAR_FLOOR`` alone may also be written
during traffic, with the outcome that the Hussar-FEQ interface gives in its
section Where requests meet.

Every event between the domains is a level request held until a level
acknowledge returns (four-phase), so the faster clock neither misses nor
repeats it: table writes, ``CMD.SWEEP`` and ``CMD.FLUSH``. The core copies a
table write's address and data into its own registers before it drives the
SRAM, so a configuration reset can never change them under the macro.

Because the paths between the clocks are timed as single-cycle paths, the
two trees are built to the same insertion delay at the registers: the
``cfg_clk`` tree, with 182 sinks against 4,626 on ``clk`` (run 22), starts with a
chain of buffers at its root, as many as bring its mean register arrival to
that of ``clk``. The chain stands beside the ``cfg_clk`` pin, so that the
pin drives a short stub (twelve stages in the two-lane block, whose spare
flops lengthen the ``clk`` tree, and ten in the one-lane product). The
``clk`` pin likewise drives one ``sg13g2_buf_8`` beside it (its name starts
with ``clk_port_buffer``), which drives the wire to the tree's root among the
registers. With the pin driving that wire alone, up to 780 um long, the
block's timing model read the ``clk`` port checks 0.022 ns optimistic. The chip then balances both pins against the same registers
of its own, within the 0.3 ns pin skew that the integration notes allow.

The gap between the two trees' mean register arrivals must stay within
0.1 ns at the slow, the typical and the fast corner. The constraints add 0.3 ns to the
setup and hold uncertainty of every path between the clocks for the skew
between the two pins, and that is the only margin between the domains that
the chip can rely on. The chip balances each pin to the block's insertion
delay of its clock, so a gap between the trees reaches the chip as skew
between the pins and is spent from the same 0.3 ns. A third of it is given
to the block, which leaves 0.2 ns to the chip's own trees. The paths between
the clocks are also held after the tree to a hold margin of 0.1 ns, and a
gap within the bound cannot move a path so repaired by more than that
margin. At 10 ns setup between the clocks had more than 1 ns to spare at
the slow corner (run 14: 1.303 ns from ``cfg_clk`` to ``clk``), so hold set
the bound. At 9 ns the worst path from ``cfg_clk`` to ``clk`` keeps
+0.448 ns on sign-off's parasitics (``make path-classes`` on run 22:
``u_regs.mu_shift`` to a lane's stage-8 state, with the 0.6 ns of
uncertainty between the clocks), and the
clock report's own extraction reads +0.334 ns; both exceed the bound, so a
gap within it leaves setup and hold between the clocks positive. The clock report of ``make signoff`` fails when any corner's gap
is over the bound.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each raw reset enters only a two-flop synchronizer on its own clock
(``feq_reset_sync``), which asserts and releases the domain's reset at clock
edges. In test mode the raw reset bypasses the synchronizer.

========================  ==============================  =====================================
Reset                     Minimum low time                Effect
========================  ==============================  =====================================
``rst_n`` alone           4 ``clk`` cycles                pipeline, packer, skids and counters
                                                          cleared; words in flight are lost;
                                                          the initialization sweep follows;
                                                          configuration registers unchanged; a
                                                          pending table write or command waits
                                                          and is then carried out
``cfg_rst_n`` alone       4 ``cfg_clk`` cycles            registers to defaults; AXI handshakes
                                                          dropped; the core keeps running with
                                                          default settings; a request not yet
                                                          acknowledged is withdrawn
both                      the longer of the two           as both
========================  ==============================  =====================================

The synchronizer adds two cycles of its own clock at assertion and at release.
No port accepts a transfer while the logic behind it is in reset:
``bin_ready`` and ``llr_valid`` are low during a core reset and the sweep
that follows; the AXI ready and valid outputs are low during a configuration
reset.

Modes
-----

=============  ==============  ============================  =====================================
Mode           Sign-off name   Case analysis                 Clocks
=============  ==============  ============================  =====================================
functional     ``func``        ``scan_en = 0``,              ``clk`` 9 ns, ``cfg_clk`` 18 ns
                               ``test_mode = 0``
scan shift     ``shift``       ``scan_en = 1``,              ``clk`` and ``cfg_clk`` 40 ns
                               ``test_mode = 1``
=============  ==============  ============================  =====================================

The functional periods are those of the speed grade at 111 MHz (sign-off
level ``hussar_feq_111``), for which the flow builds the layout and the
views are written. The same layout also signs off under the block's own
limits (level ``hussar_feq``) with ``clk`` at 10 ns and ``cfg_clk`` at
20 ns. The constraints take the core period from ``CORE_PERIOD``, and
``cfg_clk`` in functional mode is twice it.

Every flop is a scan flop, swapped after the floorplan and stitched by
placement into eight chains, seven on ``clk`` and one on ``cfg_clk``. No chain
crosses clocks or ends on a synchronizer's first stage. Every scan port gets a
port buffer when the chains are stitched, as every other port has one. The
flow puts each port buffer at its pin before the repair that follows
placement and keeps it from later repair, so that a port's own net is a short
stub, as a timing model's lumped pin capacitance assumes. Placement fails when
a port buffer stands more than 40 um from its pin, and ``make signoff`` fails
when a port of the final layout does not reach one cell within 40 um of its
pin (clock pins, the static ``test_mode`` and the two tied outputs aside).
Clock gates are the
kit's integrated clock gate with test enable (``sg13g2_slgcp_1``) behind
``feq_clock_gate``; ``scan_en`` drives their test enable.

Spare cells and metal revision
------------------------------

From release 2.2 both products carry spare cells and a metal revision, so
that a fault found after the base layers are made can be repaired by a
change of metal and vias alone, and software can tell such a change from
the base. Neither adds a function. The integration notes, section
Metal-only fixes, say how a fix uses them.

Metal revision
~~~~~~~~~~~~~~

``REVISION`` at 0x002C (read index 11) is read-only. Its field
``METAL_REV[7:0]`` reads 0 in release 2.2 and is raised by each metal-only
change. A write answers SLVERR and changes nothing, as for ``ID`` and
``STATUS``. Both products read the same ``REVISION``.

Each bit comes from a metal-programmable constant ``feq_metal_const``
(``u_regs.g_revision[b].u_bit``), a tie-high and a tie-low cell with the
bit's net on one of them. The RTL model selects the cell from its
parameter, which is bit ``b`` of the localparam ``METAL_REV``. Synthesis
keeps both tie cells of every pair, so the constant is not propagated and
the read multiplexer keeps a real gate input for every bit.

The floorplan stage of the layout flow removes dead logic and repairs tie
fanout on the flat netlist, which would delete the unloaded cell of each
pair and rename the loaded one. The flow therefore creates the pairs after
that stage, one per bit:

=========================  ================  ==========================================
Instance                   Master            Connection
=========================  ================  ==========================================
``revision_<b>_low``       ``sg13g2_tielo``  drives net ``revision_<b>`` to the read
                                             multiplexer's gate input
``revision_<b>_high``      ``sg13g2_tiehi``  output open
=========================  ================  ==========================================

The two cells of a pair stand side by side in one row, abutting, the low
cell west of the high cell, both in the orientation of their row, next to
the gate that reads the net. They are placed with status FIRM and kept
from every later repair (``dont_touch``).

Spare clusters
~~~~~~~~~~~~~~

Spare cells are ordinary library cells in clusters. A cluster holds:

=====================  =====  ======
Master                 Count  Kind
=====================  =====  ======
``sg13g2_sdfrbpq_1``   4      flop
``sg13g2_inv_1``       2      gate
``sg13g2_nand2_1``     3      gate
``sg13g2_nor2_1``      3      gate
``sg13g2_a21oi_1``     1      gate
``sg13g2_xor2_1``      1      gate
``sg13g2_mux2_1``      1      gate
``sg13g2_buf_8``       1      gate
``sg13g2_tielo``       5      tie
=====================  =====  ======

The flop is the scan flop of the chains. The strong buffer drives long
wires of a fix. Every spare instance is named
``spare_<cluster>_<kind><index>`` with a three-digit cluster number from
000 (``spare_017_flop2``, ``spare_017_nand1``, ``spare_017_tie3``), and
the net of each tie cell is ``spare_<cluster>_tied<index>``. A net never
takes the name of a cell, because a netlist reader refuses a wire and a
cell of one name.

Every gate input is tied low through a tie cell of its own cluster. A tie
cell drives at most 8 inputs, all inputs of a gate are on one tie cell, and
so are the D, SCD and SCE inputs of a flop, so that one cut frees one gate
or flop. The 12 gates have 23 inputs and the 4 flops 12, which at 8 to a
tie cell needs at least five tie cells. Gate outputs and flop outputs are
left open.

Spare flops are never left unclocked, because an unclocked register pin
fails the timing checks. Each flop's ``CLK`` is on the ungated core clock
net, the net of the ``clk`` port, so the clock tree takes it as a sink. Its
``RESET_B`` is on the core reset from ``u_core_reset_sync``. D, SCD and SCE
are tied low. Spare flops are the only flops outside the scan chains of
section Modes, and the chain checks and the scan documents leave out every
instance that matches ``spare_*``.

Spare cells are placed after the design's cells, once placement has
resized them and before detailed placement. Each cluster is placed with
status FIRM, and its gates and tie cells are kept from later repair
(``dont_touch``) at once. The flops get ``dont_touch`` after the clock tree
is built, because the tree builder must first reconnect their clock pins.

Pitch
~~~~~

Distance is the routed length between cell centres, the sum of the x and y
offsets. Every logic cell must have at least 8 spare flops and 24 spare
gates within 250 um, tie cells not counted. A logic cell is every instance
that is not a macro, fill, tap, spare or revision cell.

The grid's rows and columns are spaced evenly at no more than 225 um, and
its outer rows and columns lie on the edges of the standard-cell area
(210.7 by 214.0 um in the two-lane block, 219.8 by 206.6 um in the
one-lane product). The centre of a grid square is one pitch from each of
its four clusters, and the midpoint of a side half a pitch from two of
them. A cluster's cells lie up to about 22 um from its centre, so a pitch
of 225 um keeps at least two clusters, 8 flops and 24 gates, within
250 um of every point, and two clusters must carry the rule alone, which
sets the cluster at 4 flops and 12 gates. A grid point on a macro or its
20 um halo moves to the nearest free row space, or holds no cluster when
that lies more than half a pitch away. The rule is then measured at every
logic cell, and a cluster is added at the worst cell until every logic
cell meets it. The added clusters fall in the channels between the
north-row macros (148 um between halos in the two-lane block, 96.4 um in
the one-lane product), beside the second-row macros and at the corners of
the core.

Cell budget of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

A cluster is 21 cells over 108.48 um of row, 410.1 um2, and the 16
revision tie cells add 116.1 um2. Spare and revision cells are counted
apart from the design's cells in every figure. They serve metal repair and
not the function, so neither the planned size of section Cell budget nor
the cell ceiling of the limits grows into them. The core reset reaches the
spare flops through the reset buffer tree, which the placement repair
extends by about one buffer for each cluster. Those buffers are design
cells.

Utilization, cells and macros over the core, includes the spare and
revision cells and stays at or below the 45% of section Floorplan. Each
product's clusters, spare cells and final utilization are given in the
release 2.2 record. Run 27, a trial placement of the release 2.2 flow, gave:

==========================  ========  ===========  ==========  ======================
Product                     Clusters  Spare cells  Spare area  Utilization, placed
==========================  ========  ===========  ==========  ======================
two-lane block              121       2,541        49,617 um2  44.3% (1.06% spares)
one-lane product            66        1,386        27,064 um2  43.8% (1.11% spares)
==========================  ========  ===========  ==========  ======================

The spares take more of the core than the 0.8% first estimated, because
each cluster carries five tie cells and the pitch rule needs clusters
beside every macro. In run 26 the clock tree, the repair after it and
routing added 0.13% and 0.09% of the core after placement.

Size case
~~~~~~~~~

The next metal-only fix is sized at up to 8 flops and 24 two-input gates
inside one unit, wired in Metal2 to Metal5. A hop of 250 um is about 43 fF
of wire, which costs about 0.3 to 0.4 ns from an X1 gate at the slow
corner. A path can therefore take a spare only with about 0.4 ns of setup
slack for each hop. The two-lane block is timed at 9 ns, the speed grade's
period, where its core paths have 1 ns less slack than at 10 ns, and the
one-lane product at 10 ns.

The tables give, for each unit as the flat names show it, its registers
and the share whose worst setup slack at the D pin is below one hop
(0.4 ns) and below two hops (0.8 ns), at the slow corner, spare flops left
out. They are read from run 29, release 2.2's routed database, with the
parasitics of its sign-off, by ``make size-case`` and ``make
DESIGN=hussar_feq_2k size-case``, since a fix starts from that database.

==================================  =========  ============  ============  ==========
Two-lane block at 9 ns              Registers  Below 0.4 ns  Below 0.8 ns  Worst (ns)
==================================  =========  ============  ============  ==========
``gen_lane[0].u_lane``              776        0             8 (1%)        +0.516
``gen_lane[0].u_lane.u_demapper``   358        0             3 (1%)        +0.575
``gen_lane[0].u_lane.u_equalizer``  74         0             2 (3%)        +0.737
``gen_lane[0].u_lane.u_lms``        176        1 (1%)        8 (5%)        +0.395
``gen_lane[0].u_lane.u_noise``      165        0             0             +0.830
``gen_lane[1].u_lane``              776        0             1 (0%)        +0.761
``gen_lane[1].u_lane.u_demapper``   358        0             4 (1%)        +0.724
``gen_lane[1].u_lane.u_equalizer``  74         0             5 (7%)        +0.554
``gen_lane[1].u_lane.u_lms``        176        0             5 (3%)        +0.569
``gen_lane[1].u_lane.u_noise``      165        0             0             +0.856
top level                           133        0             0             +6.703
``u_cfg_reset_sync``                2          0             0             +7.629
``u_core_reset_sync``               2          0             0             +3.184
``u_ingress``                       199        2 (1%)        38 (19%)      +0.366
``u_packer``                        646        0             0             +1.279
``u_regs``                          180        0             0             +2.175
``u_store``                         428        0             0             +1.817
``u_tonemap``                       120        0             0             +1.683
total                               4,808      3             74            +0.366
==================================  =========  ============  ============  ==========

========================================  =========  ============  ============  ==========
One-lane product at 10 ns                 Registers  Below 0.4 ns  Below 0.8 ns  Worst (ns)
========================================  =========  ============  ============  ==========
``u_feq``, its top level                  83         0             0             +8.079
``u_feq.gen_lane[0].u_lane``              776        0             0             +1.113
``u_feq.gen_lane[0].u_lane.u_demapper``   358        0             0             +1.177
``u_feq.gen_lane[0].u_lane.u_equalizer``  74         0             0             +1.113
``u_feq.gen_lane[0].u_lane.u_lms``        176        0             0             +1.085
``u_feq.gen_lane[0].u_lane.u_noise``      165        0             0             +1.396
``u_feq.u_cfg_reset_sync``                2          0             0             +9.805
``u_feq.u_core_reset_sync``               2          0             0             +4.698
``u_feq.u_ingress``                       149        0             0             +1.186
``u_feq.u_packer``                        567        0             0             +3.587
``u_feq.u_regs``                          178        0             0             +3.393
``u_feq.u_store``                         221        0             0             +2.354
``u_feq.u_tonemap``                       86         0             0             +2.361
total                                     2,837      0             0             +1.085
========================================  =========  ============  ============  ==========

No unit of either product lacks one hop on most of its paths. At 9 ns the
ingress is the tightest unit: 2 of its 199 registers have less than 0.4 ns
and 38 (19%) less than 0.8 ns, each on the header select's path from
``hdr_symbols``, which must decide in the flag's cycle (worst +0.366 ns
into ``u_ingress.segment_left_held[9]``). A fix in the ingress must
therefore leave that path as it is or stay within one cluster of the
ingress. Outside the ingress one register is below one hop (lane 0's LMS,
+0.395 ns into ``s7_gradient_i[17]``), and at most 7% of a unit's
registers are below two (lane 1's equalizer, 5 of 74). In the one-lane
product every register keeps more than 1.08 ns. Release 2.1's database
(run 26) read the same: no unit short on most of its paths, and the
ingress tightest with 10 registers below one hop.

Registers
---------

The register map is in the Hussar-FEQ interface, section Registers.
Release 2.2 added ``REVISION`` at 0x002C, whose bits come from the
constants of section Metal revision. Every other address keeps the function
and response that it had in release 2.1, in both products.

One-lane product
----------------

``hussar_feq_2k`` is the one-lane product of the block, for modems that use
only the 2,048-carrier band plans. Its top module ``hussar_feq_2k``
instantiates ``hussar_feq`` with the parameters below and maps its ports. It
signs off at 100 MHz as the level ``hussar_feq_2k``, with its own layout,
limits and hand-off views. What the block does per carrier is as described
above, and so are the segments, sweeps, resets and register map, except where
this section says otherwise. The two-lane block keeps its ports and
behaviour.

=============  ================  ==================  =======================================
Parameter      ``hussar_feq``    ``hussar_feq_2k``   Sets
=============  ================  ==================  =======================================
``LANES``      2                 1                   carriers per beat and number of lanes
``CARRIERS``   4096              2048                size of the carrier store and tone map
=============  ================  ==================  =======================================

=======================  ================================  ================================
Item                     Two-lane block                    One-lane product
=======================  ================================  ================================
core clock               111 MHz, or 100 MHz               100 MHz
carriers per beat        2                                 1
band plans               4,096 or 2,048 carriers           2,048 carriers
beats per symbol         2,048 or 1,024                    2,048
``ID``                   0x46455101                        0x46455102
``CTRL.PLAN_4096``       read-write, reset 1               reads 0, writes ignored
``TABLE`` window         four tables of 4,096 codes        four tables of 2,048 codes
state SRAMs              4                                 2
table SRAMs              2                                 1
scan chains              8, one of them on ``cfg_clk``     5, one of them on ``cfg_clk``
workload throughput      100 words per 100 cycles          50 words per 100 cycles
latency at 12 bits       13 cycles                         13 cycles for odd carriers,
                                                           14 for even carriers
=======================  ================================  ================================

Carriers and registers
~~~~~~~~~~~~~~~~~~~~~~

Each beat carries one carrier, and a symbol carries carriers 0 to 2,047 in
2,048 beats. ``CTRL.PLAN_4096`` reads 0 and ignores writes, so ``NC`` is
always 2,048 and the 4,096-carrier plan can never be selected. ``ID`` reads
0x46455102, so software can tell the two products apart. The ``TABLE`` window
holds four tables of 2,048 codes, 256 words of eight codes each, and keeps
the address layout of the two-lane block. A table write whose word index is
256 or more answers SLVERR and writes nothing. The Hussar-FEQ interface gives
the addresses in its section One-lane product.

Memories
~~~~~~~~

===============  ====================================  =====  ==============================
Memory           Macro                                 Count  Contents
===============  ====================================  =====  ==============================
carrier state    RM_IHPSG13_1P_1024x64_c2_bm_bist      2      state words of 2,048 carriers
bit allocation   RM_IHPSG13_1P_1024x32_c2_bm_bist      1      four tables of 2,048 codes
===============  ====================================  =====  ==============================

Carrier ``k`` lives in bank ``k[0]`` at address ``k[10:1]``, so consecutive
carriers alternate between the two banks, as each lane's pair of banks does
in the two-lane block. The write-back stays 11 cycles after the read, and a
full symbol has 2,048 beats, an even number, so the proof in Carrier store
holds as written. The one-entry write buffer never overflows, a buffered
write waits at most one advancing cycle, and the hold after a short symbol is
unchanged.

Table ``t``, carrier ``k`` lives at address ``{t, k[10:3]}``, nibble
``k[2:0]``. A word holds eight carriers and a beat carries one, so the SRAM
is read once in eight beats, on each beat whose carrier has ``k[2:0] = 0``,
and the word is held for the other seven. The one SRAM holds all four tables,
so every AXI table write shares it with the reads of the table in use. Two
reads never fall in consecutive cycles, because the beat after a read has
``k[2:0] = 1`` and the first beat of a symbol follows either carrier 2,047 or
a short symbol, after which it is held for 12 cycles. A write that meets a
read loses to it and takes the SRAM in the next cycle, which has no read.
During traffic a table write therefore waits at most one cycle for the SRAM.
A write to the table in use is refused with SLVERR as in the two-lane block.

The initialization sweep writes one address of all three macros per cycle.
It covers the 1,024 words of each bank and the 1,024 table words, 256 for
each table, and still takes 1,024 cycles.

Latency at one lane
~~~~~~~~~~~~~~~~~~~

The pipeline keeps the 13 stages of Pipeline and latency. At one lane,
stage 11 registers the lane's 12 LLR positions without a merge, and stage 12
places them at the fill position. With every carrier at 12 bits a word holds
two carriers, and the fill position is 0 before every even carrier and 12
before every odd one. Edges are counted as in Pipeline and latency, with
``llr_ready`` high.

* Even carrier ``2j`` reaches stage 12 at edge 12 with ``p = 0``. Its LLRs
  fill slots 0 to 11, no word forms, and ``p`` becomes 12.
* In a gap-free stream the odd carrier ``2j + 1`` transfers one edge later
  and reaches stage 12 at edge 13. It fills slots 12 to 23 and completes the
  word, which is loaded into the output register at edge 14 and transfers at
  edge 15.

The odd carrier therefore leaves 13 cycles after its bin, as in the two-lane
block, and the even carrier 14 cycles after its bin. The requirement's bound
of 14 holds for every carrier of a gap-free stream with no cycle to spare, so
the pipeline, which both products share, may not grow beyond 13 stages. At
12 bits the fill position and a carrier's count never add up to more than 24,
so no remainder word forms and a segment end costs no cycle. Words stay full
24-LLR words, and only the last word of a segment can be padded.

An end before a beat costs no cycle either, since it travels with the beat
(section Frames, tables and segments). Let that beat bring carrier ``2j`` at
edge 1. It reaches stage 12 at edge 12, where the old segment's word is
closed, padded or all zeros, and carrier ``2j`` fills slots 0 to 11. The
closing word is loaded into the output register at edge 13 and transfers at
edge 14, 13 cycles after the beat. Carrier ``2j + 1`` completes the new word
one edge later, so the even and odd carriers leave after 14 and 13 cycles,
as elsewhere in the stream.

After a gap the half word waits in the packer. When no beat transfers for
``g`` cycles after carrier ``2j`` and the next carrier has 12 bits, that
carrier transfers ``g + 1`` cycles after ``2j`` and completes the word, so
carrier ``2j`` leaves ``14 + g`` cycles after its bin (17 for a gap of three
cycles). A carrier with fewer LLRs, a pilot or masked carrier among them,
does not complete the word, which then waits for the carriers after it. A
segment end or a flush that comes first sends the half word padded and
marked with ``llr_last``, 13 cycles after the end enters stage 1. An end that
travels with carrier ``2j`` itself therefore sends it after 13 cycles.

Software sweep at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

A software sweep waits as described in Sweeps, for every beat taken to be
written back and every complete word of those beats to leave. At one lane
with every carrier at 12 bits, a half word sits at ``p = 12`` after every
even carrier. A sweep that starts after an even carrier keeps that half word
and its fill position in the packer through the wait and the 1,024 cycles of
the sweep, and the first carrier taken after the sweep completes the word.
The even carrier's latency then includes the wait and the sweep, as after any
gap. A sweep that starts after an odd carrier finds ``p = 0`` and keeps
nothing. Note that a wait for an empty packer would never end after an even
carrier, because no beat is taken until the sweep is over.

Ports
~~~~~

=============  ==================================  ========================================
Port           Two-lane block                      One-lane product
=============  ==================================  ========================================
``bin_i``      24 bits, two lanes                  ``bin_i[11:0]``
``bin_q``      24 bits, two lanes                  ``bin_q[11:0]``
``bin_pilot``  2 bits, one per lane                1 bit
``bin_index``  12 bits, first carrier of the beat  ``bin_index[10:0]``, the beat's carrier
``scan_in``    8 bits                              ``scan_in[4:0]``
``scan_out``   8 bits, tied low in the RTL         ``scan_out[4:0]``, tied low in the RTL
=============  ==================================  ========================================

Every other port keeps its name, width and meaning. The Hussar-FEQ interface
gives the port budgets, pin sides and pin order in its section One-lane
product.

Clocks, modes and scan
~~~~~~~~~~~~~~~~~~~~~~

In functional mode ``clk`` runs at 10 ns and ``cfg_clk`` at 20 ns, the chip
top's ``clk`` divided by two as described in Clocks. In scan shift both run
at 40 ns. The modes and their case analysis are those of Modes. The flow
builds and repairs the layout at 10 ns, the period that the product signs off
at, to avoid buffers and power spent on the two-lane block's 9 ns.

Every flop is a scan flop, stitched by placement into five chains, chains 0
to 3 on ``clk`` and chain 4 on ``cfg_clk``. No chain holds more than about
700 flops, and the rules of Modes for chain ends and port buffers hold.

Workload
~~~~~~~~

With every carrier at 12 bits, a beat delivers 12 LLRs a cycle and a 24-LLR
word forms every second cycle. The fully loaded workload therefore gives 50
words per 100 cycles, and a symbol of 2,048 carriers gives 1,024 words in
2,048 cycles. This is the product's throughput figure, and its latency limit
is the bound of 14.

Planned size
~~~~~~~~~~~~

The first synthesis of ``hussar_feq_2k`` at 10 ns gave 21,756 cells, 2,837
of them registers, and three macros (runs 23 and 24). The planned size is
therefore 22,000 synthesized cells, half the sign-off ceiling of 44,000, and
about 25,000 placed cells once scan flops, the clock trees and repair are in
(25,250 in run 24).

Floorplan
~~~~~~~~~

The core is 1,978.08 um by 1,239.84 um (1.6 to 1, long side south) in a die
of 1,998.24 um by 1,262.52 um. It is sized as the two-lane block's was:
360,154.8 um2 of cells with every flop at its scan twin's area, grown by 20%,
and the 668,075 um2 of the three macros, at 45%. The RTL and this outline
are frozen for the product.

The two banks stand in a north row, flush with the north edge and unmirrored
(``R0``), so that their pins face south into the logic. The row leaves three
equal channels of 136.4 um, at both sides and between the banks, and a soft
blockage keeps placement out of the mouth of the middle channel, as in the
two-lane block. The three macros are 1,985.6 um wide side by side, more than
the core, so the table SRAM stands in a second row. It is placed at the west
end, under bank 0 and 200 um below it, mirrored (``MX``) so that its pins face
north into that channel. There it sits beside the registers that load it,
whose AXI4-Lite pins are on the west edge, and beside the ingress, whose
carrier index addresses it; its four-bit code reaches the lane's stage 3,
which is placed east of it. The lane fills the area east of the table SRAM
and under both banks, with its equalizer, LMS and noise units under the
banks that they read and write, and the demapper and packer in the south
band above the LLR pins. The ingress lies under the bin pins. Placement in
run 24 put every unit there, so no other place for the table SRAM was
tried. Halos of 20 um and the pin rules are those of the two-lane block.

The power grid is the two-lane block's. The product's workload draws
43.4 mW at 10 ns (sign-off, run 24), 17.7 mW per mm2 of core, against
18.2 mW per mm2 for the two-lane block at the same period (85.2 mW, run 22).
The current that a Metal1 rail carries between two TopMetal1 straps is
therefore the same as in the two-lane block, and so is the strap pitch of
37.8 um. Each of the 52 VDD straps carries about 0.7 mA, and sign-off's
static drop with the chip's TopMetal2 straps every 200 um is 0.040% of the
supply against the limit of 3% (run 24). A wider pitch would free few
tracks in a core that is 43% full, so the pitch is not widened.

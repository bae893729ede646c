Design review
=============

The plan was reviewed against the requirements by reading, before any design
work, and again after a second reading of the plan. Each row gives the failing
case that was shown, its severity, the fix that the specification now holds,
and the test or run that covers it. Test names are the testbench's run names
(``+test=NAME``); sign-off items are named as ``signoff`` reports them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The configuration clock was gated from ``clk`` inside the block, so an
       AXI input launched by the top's divided clock had 0.7 ns of its 9 ns
       budget left, and a core reset froze the configuration domain.
     - serious
     - ``cfg_clk`` is an input port carrying the top's divided clock, timed
       together with ``clk``; the Liberty view has both clock pins.
     - sign-off ``sdc`` and ``slack`` (AXI budgets on ``cfg_clk``); every
       testbench run drives ``cfg_clk`` in its fixed phase to ``clk``
   * - R2
     - With a registered enable, the word on the pins was overwritten when
       ``llr_ready`` fell and the next word was sent twice when it rose.
     - serious
     - The output register follows the link rule (load when ``llr_valid`` is
       low or ``llr_ready`` is high), a one-word skid takes the word in
       flight, and the enable is registered low while the skid is occupied.
     - ``test=backpressure`` (random and single-cycle drops, every word
       compared and counted)
   * - R3
     - A frame's last LLRs waited in the packer until the next frame, or for
       ever after the last frame.
     - serious
     - ``hdr_symbols`` gives each frame's payload length; the frame ends at
       its last beat with a padded ``llr_last`` word. A software flush
       remains.
     - ``test=frame_ends`` (every remainder 0 to 23, idle gap, deadline on
       each last word)
   * - R4
     - A one-cycle event between the clocks was missed by ``cfg_clk`` or
       taken twice by ``clk``.
     - serious
     - Every transfer between the domains is a level request held until a
       level acknowledge returns.
     - ``test=crossings`` (table writes completing in both ``clk`` phases of
       a ``cfg_clk`` cycle, ``CMD.SWEEP`` and ``CMD.FLUSH`` acting once)
   * - R5
     - A sizing rule that kept the count nearest 32,000 cells chose one lane,
       which cannot carry the 4,096-carrier plan or one word per cycle.
     - serious
     - ``LANES = 2``; both counts recorded at the first synthesis; the plan's
       size is corrected, never the function.
     - trial synthesis record in the run table; ``test=workload`` figure
       ``words_per_100_cycles``
   * - R6
     - The outline was sized on standard cells over the free area, which
       sign-off does not report; its figure came out at 72%.
     - serious
     - Utilization is cells and macros over the core, sized from the scan
       netlist with a repair margin.
     - floorplan check in CI; sign-off ``utilisation_pct``
   * - R7
     - A raw configuration reset in mid-cycle cleared a table write's
       registers inside the SRAM's setup window.
     - serious
     - Each raw reset enters only a two-flop synchronizer on its own clock,
       bypassed in test mode; the core copies a table write into its own
       registers before it drives the SRAM; minimum lengths count the
       synchronizer.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` (each reset alone in mid-traffic, both together, at
       minimum length, in each cycle of a table write and a register
       transfer, access in the first cycle after each reset)
   * - R8
     - A software sweep started at full rate took every bank every cycle, so
       the write buffer could not drain.
     - serious
     - The sweep first holds ``bin_ready`` low until every write-back and
       every complete word of the beats taken have left.
     - ``test=sweep`` with the write-buffer assertion in the carrier store
   * - R9
     - With registers at the SRAM pins as stage 2 the 12-bit carrier left
       after 14 cycles and a padded word pushed it to 15.
     - serious
     - Address logic runs from stage-1 registers into the macros' own
       latches; a 12-bit carrier leaves after 13 cycles.
     - ``test=workload`` figure ``llr_latency_max``; placed timing of the
       stage-1 to SRAM paths
   * - R10
     - Sign-off fed the grid along the full TopMetal1 pins, so the drop along
       TopMetal1 between the chip's TopMetal2 crossings was never counted.
     - serious
     - The drop is checked with the supply fed only at the planned TopMetal2
       crossing points; the integration notes give that pitch.
     - sign-off ``ir`` with ``power.sources``
   * - R11
     - The plan's hold figures for the SRAM data inputs were those of the
       address pins, 0.2 ns short.
     - minor
     - Per-pin hold figures in the plan and about 320 delay cells in the
       budget; ``A_BM`` tied high.
     - sign-off hold at all three corners
   * - R12
     - Odd-length short symbols broke the bank alternation and the write
       buffer grew to 15 entries.
     - minor
     - The ingress holds the first beat after a short symbol for 12
       advancing cycles, which drains every write-back of that symbol; the
       specification proves the one-entry bound.
     - ``test=short_symbols`` with the write-buffer assertion

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame whose last carriers are masked sends its last LLR in an
       unmarked word 48 beats before the frame end, and then has nothing
       left to mark with ``llr_last``.
     - serious
     - Every segment end produces exactly one ``llr_last`` word: an all-zero
       word when nothing of the segment is left.
     - ``test=frame_ends`` (masked tail after an exact word)
   * - S2
     - A header that fails to decode gives no select, its payload leaves a
       remainder, and every later header starts mid-word and fails.
     - serious
     - A new header ends any open segment before its first beat; a payload
       symbol without a select since its header is masked.
     - ``test=frame_ends`` (header without select, frame cut short)
   * - S3
     - Skew between the ``clk`` and ``cfg_clk`` pins is seen by neither the
       block, whose SDC assumes none, nor the top, whose Liberty view has no
       internal paths between them.
     - serious
     - The integration notes give a maximum skew between the two pins that
       the top must hold in every corner, and the block's SDC adds it to the
       uncertainty of every path between the clocks. The ``cfg_clk`` tree is
       delayed at its root to the insertion delay of the ``clk`` tree, so
       that the top can balance both pins against the same registers.
     - sign-off ``slack`` with the inter-clock uncertainty in the SDC; the
       clock report of run 11 (mean arrivals 1.835 and 1.822 ns, slow)
   * - S4
     - A software sweep requested with a partly filled word waited for that
       word to leave, which needed beats that ``bin_ready`` held back.
     - serious
     - The sweep waits only for write-backs and complete words; the partial
       word and its fill position are kept.
     - ``test=sweep`` (sweep at a nonzero fill position)
   * - S5
     - A carrier with ``bin_pilot`` set and a data code trained on the pilot
       but added LLRs to the packer; code 13 without the flag had no
       reference.
     - serious
     - One pilot condition (flag or code 13), decoded once in the lane, gives
       zero LLRs and selects the pilot value for every unit.
     - ``test=mixed`` (both mismatches)
   * - S6
     - ``llr_ready`` and ``bin_ready`` had no budget, so their paths were
       untimed.
     - serious
     - The interface document gives both 4.5 ns, the SDC sets them, and the
       sign-off configuration holds them by name.
     - sign-off ``sdc`` and ``slack``

Review of run 11
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The cell budget said that nine flops per lane held carrier bit 0,
       which is constant within a lane.
     - minor
     - The lane carries only the bits above its number and ties the number
       at the write-back. Synthesis had already dropped the flops, so the
       netlist is unchanged.
     - bench, coverage and mutants on the new RTL, equivalence of the
       placed and routed netlists (record *Carrier bits in the lane
       pipelines*)
   * - T2
     - The block's GDS failed the kit's density rules on its own.
     - serious
     - The kit's fill generators fill the final GDS, and sign-off runs the
       density rules. Activ and Metal1 to Metal5 still miss their minimums
       and are listed as pending.
     - sign-off ``drc`` with density, ``fill-check`` (record *Fill of the
       block*)
   * - T3
     - The flow's drop estimate and sign-off's differed by twenty times.
     - minor
     - Traced to vectorless power and signal-wire resistance in the flow;
       sign-off's inputs reproduce its figure. No fault of sign-off.
     - ``make ir-compare`` (record *The two drop estimates*)
   * - T4
     - The ``cfg_clk`` chain count was fixed from one report and nothing
       checked the balance after a change.
     - serious
     - The clock report fails over a gap of 0.1 ns, derived in
       *Hussar-FEQ specification*, section Clocks. Extracted as sign-off
       extracts, ten stages gave 0.107 ns on run 11, so run 13 had eleven;
       the port buffers of run 14 moved the ``clk`` tree, eleven stages
       then read +0.087 ns and ten -0.035 (slow), -0.047 (typical) and -0.037 ns (fast), so run 14 has ten.
     - clock report of ``make signoff`` at the slow, typical and fast
       corner, seen to fail at -1.265 ns with no chain (record *Balance of
       the two clock trees*)
   * - T5
     - The README listed NumPy, which nothing imports, and its picture did
       not show the data flow.
     - minor
     - NumPy is gone from the list; the picture shows the cells by unit,
       the SRAMs by full name and the pin groups.
     - ``make units-picture``
   * - T6
     - The views had no checksum list, and the models had not been held to
       the block.
     - serious
     - ``make views`` writes ``SHA256SUMS``; the LEF, SDC and Liberty
       checks compare the views with the layout and sign-off, and ``make
       signoff`` runs them. On run 13 the models were optimistic by up to
       0.042 ns (slow, hold); rows T7 and T8 hold the causes and fixes.
     - ``make check-views`` (record *Hand-off views*)
   * - T7
     - The views were extracted by the router's own extractor, which reads
       short nets about 8% higher than sign-off's, so models and SPEF did
       not time the block as sign-off did.
     - serious
     - The views take sign-off's parasitics of each corner and are written
       after the sign-off run.
     - ``check-liberty``: on run 14 the models are within 0.0039 ns
       of the block at every port (record *Hand-off views*)
   * - T8
     - Port buffers stood up to 1.1 mm from their pins, so the chip saw up
       to 0.186 pF of routed net behind a pin that the model shows as one
       lumped load; with the extraction of row T7 the models of run 13
       were optimistic at hold by up to 0.042 ns (``s_axi_wdata[31]``).
     - serious
     - The flow puts every port buffer at its pin before the repair after
       placement and keeps it from later repair.
     - the placed check (fails over 40 um; failed on run 13 with 231 of
       333) and ``make port-stubs`` of ``make signoff`` (failed on run 13
       with 211 of 333); ``check-liberty``
   * - T9
     - The LEF left TopMetal1 open between the supply straps, where the
       block's fill lies, so a chip router could route over the fill.
     - serious
     - The LEF obstructs TopMetal1 from strap to strap; the LEF check
       counts fill shapes.
     - ``check-lef``, which failed on run 13's LEF with 965,350 um2 of
       TopMetal1 uncovered
   * - T10
     - The chip owner had no single list of keep-outs, the block's IR share,
       the clocks at every corner, the resets' effects and the open items.
     - minor
     - *Hussar-FEQ integration* gives each once, from run 14.
     - read against the list of the hand-off; ``check-sdc`` reads its Scan
       section

Review of releases 1.0 and 1.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The block's sign-off ran the kit's density rules, so it could never
       end ``SIGNOFF PASS``: ``TM2.c`` asks for 25% of TopMetal2, which the
       specification leaves to the chip and the block never draws, and the
       global minimums of Activ and Metal1 to Metal5 hold over the whole
       chip, not over one block.
     - serious
     - The block's sign-off configuration takes the kit's decks without the
       density rules, and the pending rows are gone. The GDS keeps its
       fill, and the fill stage its check; run 14's density figures stay
       in the record *Fill of the block* and the integration notes as the
       last reading of the deck.
     - run 15 (``make signoff`` from a clean checkout: ``SIGNOFF PASS``,
       ``drc`` 3 of 3), ``make fill-check``
   * - U2
     - The README and the sign-off record gave the shift mode's setup slack
       of run 14 as +26.4 ns, where sign-off's report reads +25.63 ns
       (``setup_slack_shift_slow_1p08V_125C_ns``).
     - minor
     - Corrected; every figure of the README now names, in the record
       *Sign-off of the routed layout*, the report figure that it is read
       from. The port skew given for run 14 (0.103 ns) was not a report
       figure either and now reads ``port_skew_ns``.
     - record *Sign-off of the routed layout*, section Run 15
   * - U3
     - Metal1 to Metal5 stayed under the kit's 25% minimum in 6 to 10
       windows of 800 um each, all inside the block, where the chip's fill
       does not reach; a chip owner would return the block for them. The
       kit's fill, 1 um squares on a fixed grid, missed the narrow gaps of
       the lower logic area, and Metal1 the gaps between rails.
     - serious
     - Tiles of the fill stage's own, 4 to 1 um at four grid phases, fill
       those gaps on Metal1 to Metal5 after the kit's fill, 0.42 um from
       drawn metal; the density configuration runs in ``make signoff``,
       and only the chip's global minimums stay pending there.
     - ``make density`` of run 16: no window under 25%, DRC and LVS clean;
       ``make fill-check`` (record *Fill of the block*)
   * - U4
     - The fill's capacitance was in no timing figure, since sign-off's
       extraction reads the DEF alone.
     - serious
     - ``make fill-timing`` adds an estimate of grounded fill beside and
       between each wire, by the fill's coverage, to sign-off's parasitics
       and times both modes at three corners; it fails on a negative slack.
     - ``make fill-timing`` of run 16, seen to fail with the full bound
       (-0.498 ns)

Review of the change after release 1.2
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``VAR_FLOOR`` at 0x0024, run ``axi_tables`` reads 0x0024 as an
       unlisted address and expects 0 with ``SLVERR``; it would read 1 with
       ``OKAY``, and its write of 0x12345678 there would set the floor to
       0x05678 for the rest of the run.
     - serious
     - The register is at 0x0028, which no vector of release 1.2 touches,
       and 0x0024 stays unmapped.
     - in release 1.3 (commit 41ad967), release 1.2's twelve runs,
       unchanged, on the ECO's RTL, its synthesis and its routed netlist;
       on the main line, run ``axi_tables`` and the fault
       ``floor_at_0x24``, which fails it
   * - E2
     - Copying the whole fan-in cone of the stage-9 registers, which the
       floor reaches through ``z``, would remove and add again the zero
       test, five normalization levels and division step 6, about 240
       cells a lane under flat names, and their paths would need repair
       again.
     - serious
     - The ECO inserts only the comparison and multiplexer, synthesized
       alone from the patch, between the stage-8 variance registers and
       their stage-9 loads. Cones are copied only for the registers'
       write decode and read-back.
     - the ECO configuration's ``frozen`` check and its goals on cells
       added, removed and nets rerouted, and the equivalence of the ECO's
       routed netlist with the patched RTL, in release 1.3 (commit 41ad967,
       record *Release 1.3*)
   * - E3
     - With ``VAR_FLOOR`` at 0x10000 and ``INIT_SCALE`` at its reset
       0x9FF, a sweep writes 0x9FF into every carrier, and the next symbol
       demaps at 256 times the scale that the floor allows. With
       ``NOISE_EN`` low no scale is computed at all.
     - minor
     - The interface document states that the floor bounds only the
       scales that the noise tracker computes, and that ``INIT_SCALE``
       must be no larger than the floor's scale for the bound to hold
       after a sweep.
     - run ``arith``: a sweep with the floor at
       0x10000, and a floor written with ``NOISE_EN`` low, both against
       the model

Review of the speed grade at 111 MHz
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Folding release 1.3's patches into ``rtl/`` changed four files that
       the lock held, so the lock check failed at the first landing and at
       every retiming change; ``tb/`` was not locked at all. A checkout of
       release 1.2 or 1.3 fails the new lock, since it holds the speed
       grade's testbench.
     - serious
     - ``rtl/`` left the lock. It holds release 1.3's testbench, with a
       pending list of one row ``*``, and the speed grade's limits.
       Releases 1.2 and 1.3 are rebuilt from their commits, each in a
       folder of its own, and their sign-off is that of their records.
     - sign-off ``lock`` in CI on the folded sources; the README's steps
       for the earlier releases
   * - G2
     - A segment of frame A is open (table 1, 3 symbols, 2 done) when a
       symbol-start beat and a select (table 2, 4 symbols) transfer in one
       cycle. With the whole select behind pin registers the ingress sees
       no select, the beat becomes A's third symbol and A's end is lost.
       Holding the start a cycle instead costs two bubbles a frame, 8,192
       words in 8,194 cycles.
     - serious
     - The entry decision still follows ``hdr_valid`` and the non-zero
       test of ``hdr_symbols`` in the flag's cycle. The table and length
       are taken a cycle late from ``sel_table`` and ``sel_symbols``, and
       beats that entered with the select carry a late flag until their
       table is filled in. No bubble is added.
     - runs ``mixed`` and ``frame_ends`` and the workload's 100 words per
       100 cycles, on the RTL and the routed netlist (sign-off ``bench``
       and ``gatesim``, run 22 under both configurations); record *Timing
       at 9 ns*, runs 18 and 19
   * - G3
     - The stage-9 path used 7.94 ns of 9.7 ns in release 1.2, and the
       comparison and multiplexer in front of it add about 1.0 ns, so from
       any register the path misses 8.7 ns by about 0.24 ns. A write-back
       one stage later puts read and write on one bank.
     - serious
     - Each noise unit keeps a ``clk`` copy of ``VAR_FLOOR``, normalizes
       it beside ``v'``, compares the copy with ``v'`` in parallel and
       selects divisor and exponent ahead of division step 6. The
       write-back stays at stage 12.
     - record *Timing at 9 ns*: the floor's path was the worst of run 19
       (+0.276 ns routed) and more than 1 ns from the worst in run 20;
       run 22's sign-off at 9 ns and ``make path-classes``, on which the
       floor copy's class keeps +1.118 ns; run ``arith``, whose floors
       test each bit of the normalized floor since release 2.0 (the
       normalizer's mutant that survived run 22 is caught); the floor
       faults in ``tests/faults``, each failing sign-off's ``faults`` in
       run 22
   * - G4
     - A window restated as one beat later needs beat ``J - 9`` of run
       ``arith`` to be old, and with the pipeline held full it is new.
     - moderate
     - The window stays as release 1.3 states it. The lane's copy delays
       the floor by one edge, which only moves a beat that was in stage 8
       at the write from new to old, inside the window.
     - run ``arith`` of the locked testbench
   * - G5
     - The plan said that ``cfg_clk`` is always twice the core period, but
       in scan shift both clocks run at 40 ns.
     - minor
     - The constraints take ``cfg_clk`` as twice ``CORE_PERIOD`` in
       functional mode only, and the specification's modes table says so.
     - sign-off's ``shift`` mode at 40 ns under ``hussar_feq`` and
       ``hussar_feq_111`` (run 22: +26.09 ns setup at the slow corner
       under both)

Review of the one-lane product
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With every carrier at 12 bits, carrier ``2j`` fills half a word and
       leaves only when carrier ``2j + 1`` completes it. In a gap-free
       stream it reaches the pins after 14 cycles, and a pipeline grown to
       14 stages would give 15. After an input gap of ``g`` cycles behind
       ``2j`` it leaves after ``14 + g`` cycles (17 for a gap of three),
       which misses the requirements' bound of 14.
     - serious
     - None for the gap. Words must be full, so carrier ``2j`` cannot leave
       before carrier ``2j + 1`` arrives, and the product misses the
       requirement after a gap. The pipeline keeps release 2.0's 13 stages,
       which meets the bound in a gap-free stream.
     - the product's run ``workload`` (``bench_llr_latency_max`` 14, even
       carriers 14 and odd 13, runs 23 and 24); run ``gap``, which holds
       each word to the stated ``14 + g``; ``make DESIGN=hussar_feq_2k
       latency-bound``, which reads every carrier against 14 with input
       gaps and end bubbles and fails, with its figure in
       ``signoff/pending`` under ``latency_bound_2k``
   * - D2
     - A sweep started just after an even carrier finds a half word at fill
       position 12 with no beat to complete it, so a wait for an empty
       packer would never end.
     - moderate
     - None in the design: the sweep waits for the write-backs and the
       complete words only, and keeps the half word and its fill position.
       The specification says so for one lane.
     - the product's run ``sweep``, which stops the stream after carrier 776
       (even) and after carrier 1,289 (odd) and starts a sweep, compared
       with the model
   * - D3
     - The new two-lane RTL is equal in function to release 2.0's, but its
       netlist and layout are new, so release 2.0's views match no build
       of the main line.
     - moderate
     - ``make rtl-equivalence`` proved the two-lane RTL equal to release
       2.0's (run 25). The two-lane block built from the new RTL is a new build that
       signs off again under ``hussar_feq_111`` and ``hussar_feq`` with the
       footprint check (``make signoff``), and release 2.0 is rebuilt from
       its release commit.
     - ``make rtl-equivalence`` (both proofs EQUIVALENT, and NOT-EQUIVALENT
       on the deliberately changed copy in ``tests/faults``); run 25, the
       new two-lane build at both levels: every check of the layout passes
       and the footprint check passes, and the record fails on a wire length
       2.03% below release 2.0's (record *Two-lane block, new
       build*); the README's steps for release 2.0
   * - D4
     - The requirements ask for one design at full size, and the product
       adds a second top, level, bench and views.
     - moderate
     - The product is the same RTL at one lane, for the 2,048-carrier plans,
       at full size for them and signed off as a product of its own. The
       two-lane block stays the design of the exit criteria.
     - the specification's opening and section *One-lane product*, and the
       README
   * - D5
     - With one core period in the flow, the product would be placed and
       repaired to 9 ns, a clock that its level never signs off at.
     - minor
     - The core period is a setting per product, 10 ns for
       ``hussar_feq_2k``.
     - the product's flow reports at 10 ns (run 24) and CI's placement and
       early sign-off of the product at that period

Flush and segment-end faults of release 2.2
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - After a header segment of one symbol on table 1 has ended,
       ``STATUS`` reads 0x51. A ``CMD.FLUSH`` then finds no segment open
       and is acknowledged with ``CUR_VALID`` still set, so ``STATUS``
       still reads 0x51 and a write to table 1 answers SLVERR although no
       symbol uses that table. Short of a core reset, which clears every
       table, software cannot reload the last frame's table while the
       receive path is idle. Both products behave alike.
     - serious
     - A flush that finds no segment open clears ``CUR_VALID`` and is
       acknowledged at once (*Hussar-FEQ specification*, section Frames,
       tables and segments).
     - runs ``frame_ends`` and ``axi_tables`` of both products: a segment
       that has ended, a flush while idle, ``STATUS`` read with
       ``CUR_VALID`` low, and an OKAY write to that segment's table
   * - F2
     - One-lane product, every carrier at 12 bits, no input gap. A header
       start that ends a payload segment transfers at edge ``T``. The end
       enters stage 1 as a bubble, the beat waits a cycle in the skid,
       ``bin_ready`` is low in the next cycle, and carrier 0 leaves after
       15 cycles. A payload start with a select that cuts a payload, and a
       payload start with a select that cuts a header, give the same 15.
     - serious
     - At one lane an end before a beat travels with that beat into
       stage 1, and the packer closes the old word and places the beat's
       LLRs from position 0 in the same cycle. A bubble is inserted only
       when the beat cannot enter stage 1 in its own cycle. The two-lane
       block keeps the bubble, since its 24 LLRs would form two words in
       one cycle, and gives 14.
     - the one-lane bench's bound flag on beats that carry an end before
       them, each carrier read against 14 in a gap-free 12-bit stream

Review of the spare cells and metal revision
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ``feq_metal_const`` wrapper is a boundary in synthesis only. On
       the flat netlist the floorplan stage's dead-logic removal deletes
       bit 0's unloaded tie-high, and its tie-fanout repair replaces the
       loaded tie-low under a new name at the read gate's pin. No partner
       is left to move the net to, so the pair check fails and the
       structure allowance for the unused cell matches nothing.
     - serious
     - The flow creates the 16 tie cells after the floorplan stage's
       repair, as ``revision_<b>_low`` and ``revision_<b>_high`` on net
       ``revision_<b>``, side by side in one row, FIRM and kept from every
       later repair. The placed check fails if a cell of a pair is missing
       or apart.
     - ``make check-floorplan`` in CI, seen to fail by ``make
       spare-checks`` on placed copies with one cell of a pair removed and
       with a pair pulled apart; the
       views' revision list, which fails on a missing cell (seen on run
       26's database); run 29 (record *Release 2.2*). Sign-off's ``structure``
       check judges constant outputs at the ports only, so it finds
       neither the unused tie-high of a pair nor a spare cell's open
       output, and an allowance naming them fails as matching no finding
       (seen with ``revision_*_high`` and ``spare_*`` on the trial
       database of run 27); no allowance is listed.
   * - S2
     - A scan flop with its clock pin on a tie cell is an unclocked register
       pin in ``check_setup``, about 160 of them in the two-lane block. The
       flow's placed and constraint checks stop on that warning, sign-off's
       ``constrained`` check fails at all three levels, and the floorplan
       check flags every scan flop whose scan enable is not ``scan_en`` and
       the chain count.
     - serious
     - Spare flops are sinks of the ungated core clock tree, with reset on
       the core reset and D, SCD and SCE tied low. The chain checks and the
       scan documents leave out ``spare_*``. A flop taken into use on
       ``cfg_clk`` moves to that tree in metal.
     - clean ``check_setup`` in the early sign-off of CI (``make early``);
       ``make check-floorplan``, seen to fail by ``make spare-checks`` on
       copies with a spare flop on a gated clock, off the core reset or
       with its scan enable not tied;
       sign-off's ``constrained`` and ``clocks`` checks under
       ``hussar_feq_111``, ``hussar_feq`` and ``hussar_feq_2k``; run 29
       (record *Release 2.2*)
   * - S3
     - With routed (x plus y) distance, a point midway between two grid
       points 200 um apart has two clusters at 100 um and the next four at
       300 um, so clusters of 2 flops give it 4, not 8. A cell in a 148 um
       channel between north-row halos sees 0 to 2 clusters, and a buffer at
       the south-west corner 1 to 3.
     - serious
     - Distance is routed length. A cluster holds 4 flops and 12 gates, the
       grid's rows and columns lie on every edge of the standard-cell area,
       and clusters are added in the channels and corners until the rule
       holds at every logic cell. Utilization stays at or below the
       specification's 45%.
     - the pitch rule of ``make check-floorplan`` in CI, measured at every
       logic cell, seen to fail by ``make spare-checks`` on a placed copy
       with one cluster removed; sign-off's
       ``utilisation_pct``; run 29 (record *Release 2.2*)
   * - S4
     - The two-lane database also signs off at 9 ns, where every core path
       has 1.0 ns less slack than at 10 ns (+0.196 against +1.196 ns in run
       26). A 250 um hop of about 43 fF from an X1 NAND2 at the slow corner
       costs 0.29 to 0.39 ns, so a path with 1 ns of slack at 10 ns fails
       ``hussar_feq_111`` with one hop.
     - serious
     - The size case is timed at 9 ns for the two-lane block and at 10 ns
       for the one-lane product, at about 0.4 ns a hop. The specification
       lists for each unit the share of registers below one and two hops.
       Each cluster has a strong buffer for long wires.
     - the specification's size-case table (``make size-case`` and
       ``make DESIGN=hussar_feq_2k size-case`` on run 26 and again on run
       29, release 2.2's database); the next fix's sign-off at 9 ns
   * - S5
     - A cluster of 2 flops and 10 gates has 29 tied inputs. With one
       tie-high and one tie-low, one of them drives at least 15, past the
       floorplan check's fanout of 8 and the kit's fanout limit in
       sign-off's electrical check.
     - moderate
     - A tie cell drives at most 8 inputs, and every input of a gate or
       flop is on one tie cell, so one cut frees one gate. A cluster needs
       at least five tie cells for its 35 tied inputs, counted in its area.
     - the tie fanout rule of ``make check-floorplan`` in CI, seen to fail
       by ``make spare-checks`` on copies with a tie cell over 8 inputs and
       with a gate input off its tie cell; sign-off's ``electrical``
       check; the views' spare list, which fails on a spare input off its
       cluster's tie nets; run 29 (record *Release 2.2*)

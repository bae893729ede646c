Hussar-FEQ verification
=======================

The block is verified at its ports against a bit-exact reference model.
The model, the vector generator and the self-checking testbench are written
from the Hussar-FEQ specification and the Hussar-FEQ interface alone. The
testbench never reaches inside the design. Every expected word, response and
read value comes from the model, and none was taken from a simulation of the
RTL.

========================  ======================================================
File                      Contents
========================  ======================================================
``model/feq_model.py``    reference model and its self-check
``tests/gen_cases.py``    generator of the stimulus and expected files
``tests/cases/``          generated files, one pair per run
``tb/hussar_feq_tb.sv``   top-level testbench ``hussar_feq_tb``
``tests/faults/``         faults planted by sign-off, each of which a check must catch
========================  ======================================================

Reference model
---------------

The model works at transaction level. It takes the port transactions in the
order in which they transfer (beats, table selects, AXI writes and reads,
flushes, sweeps and resets) and returns the LLR word stream with
``llr_last``, the AXI responses and the read data. It has no notion of
cycles, because the word stream depends only on that order.

The model holds the configuration registers, the four tables, the carrier
states and the ingress and packer state. The ingress counts carriers itself,
counts index errors, drops beats outside a symbol, keeps the header counter,
captures and applies table selects, and opens and ends segments by the rules
of the specification. The arithmetic follows the specification's equations
with Python integers, so floors and arithmetic shifts of negative values are
exact. The demapper takes each LLR from a search over every level of the
dimension for the nearest point with the bit at 0 and at 1, which is the
definition of the max-log LLR. The specification's closed form for ``lam``
is used only in the self-check, as a second implementation.

``python3 model/feq_model.py --selftest`` checks the arithmetic against values
worked by hand from the specification and exits with 1 on any wrong value.
It covers the scale of a variance of 256 (0x9FF) and the ends of the scale's
range, the Gray labels listed for 1 to 3 bits, rounding half up of negative
products, saturation of the equalizer, the LMS update and the LLR, the
``sh <= 0`` case, the noise update in both directions, the largest ``lam``
(67,584), the closed form of ``lam`` against the search for every size and
offset, the packer's three segment-end cases and several register responses.
For ``VAR_FLOOR`` it covers floors above, at and below the variance, floors 0
and 0x3FFFF, the reset value, a strobed write, 0x0024 still unmapped, a scale
kept with ``NOISE_EN`` low, a floored scale beside its unfloored variance and
a sweep that writes ``INIT_SCALE`` under a floor.
For ``REVISION`` it covers, in both products, a read of 0 with OKAY, writes
answered SLVERR that change no register, table or carrier state, the
addresses beside it still unmapped, and ``ID`` unchanged.
A flush with no segment open is checked in both products after a header
has ended: it clears ``CUR_VALID``, sends no word, and the header's table
then takes a write that was refused before the flush.

Testbench
---------

``hussar_feq_tb`` instantiates ``hussar_feq`` once as ``dut`` with its
default parameters. It drives ``test_mode``, ``scan_en`` and ``scan_in`` at 0
throughout. ``clk`` has the period given by ``+period_ns``. ``cfg_clk``
toggles at every rising edge of ``clk``, so it runs at half the rate with
its rising edges on rising edges of ``clk``. Both clocks are driven from one
process, so the two domains see a common edge as one event.

Every input changes at a falling edge of ``clk``, and every output is sampled
there. A transfer at the next rising edge is decided at that sample, because
``bin_ready`` and ``llr_valid`` come from registers. The AXI master drives at
the falling edge of ``clk`` after a rising edge of ``cfg_clk`` and samples at
the falling edge before the next one.

While a valid input is low, the inputs that it qualifies carry random values:
the bins, index and flags while ``bin_valid`` is low, ``hdr_table`` and
``hdr_symbols`` while ``hdr_valid`` is low, and the AXI addresses, data and
strobes while their valid is low. Outputs are judged only where the interface
defines them, so ``llr_data`` and ``llr_last`` are compared only in cycles with
``llr_valid`` high, and the AXI data and responses only with their valid high.

The stimulus is carried out by four threads, which meet at barriers:

=========  ====================================================================
Thread     Work
=========  ====================================================================
stream     beats, table selects on ``hdr_valid``, waits for the output, modes
write      AXI writes, with random delays between address and data
read       AXI reads and register polls
control    core and configuration resets, started after a delay, a number of
           beats or the start of the next AXI access
=========  ====================================================================

Between two barriers the threads run freely, so the generator puts into one
stretch only work whose outcome does not depend on the interleaving. A write
or read can be marked to overlap the next one, which is then presented while
the first still waits for its response.

The write thread presents the address and the data of a write zero to two
``cfg_clk`` cycles after its start, and in one write of four it holds one of
them back by three to eight more cycles, either one first. When a core reset
starts, the stream thread goes on presenting beats until ``bin_ready`` falls,
so the reset meets a pipeline that is still taking beats.

Separate processes take the write responses and read data in order, with
random ``bready`` and ``rready`` delays, and check each against the access
that it answers. The monitor runs
every cycle. It drives ``llr_ready`` by the current mode, compares every word
that transfers with the next expected word and checks the rules of the links
and resets:

* a word that is not taken is held unchanged while ``llr_ready`` is low;
* the slave takes a write's address and data in the same cycle, and holds at
  most one write and one read that have not been answered;
* ``llr_valid`` and ``bin_ready`` are low from the third cycle of a core
  reset to its end, and for 1,024 cycles after it (the initialization sweep);
* the AXI ready and valid outputs are low from the third ``cfg_clk`` cycle of
  a configuration reset to its end;
* a software sweep holds ``bin_ready`` low for 1,024 to 1,100 cycles, once
  for each ``CMD.SWEEP`` that the stimulus marks.

A run passes when every expected word has arrived, no word arrives in the 64
cycles after the last, and no check has failed. It then prints
``BENCH PASS`` as its last line. Any failure prints ``BENCH FAIL`` with the
reason, the word received and the word expected, raises ``$error`` and ends
the run. A watchdog fails a run that makes no progress (no beat, word, AXI
completion or reset) for 8,000 cycles or that passes 3,000,000 cycles, and
every AXI access fails after 6,000 cycles without an answer.

The random input gaps, ``llr_ready`` drops, AXI delays and the placement of
table selects are drawn from ``+seed``. They never change the expected words,
which depend only on the order of beats, selects, register writes and
flushes.

Vector files
------------

For a run NAME the testbench loads ``NAME.stim.hex`` and ``NAME.exp.hex``
with ``$readmemh`` from the folder that ``+cases`` names, ``tests/cases`` by
default, with paths relative to the project root. Both files begin with a
comment line that names their generator. ``python3 tests/gen_cases.py``
writes them, and ``python3 tests/gen_cases.py --check`` fails when a committed
file differs from what the generator now writes.

Stimulus lines
~~~~~~~~~~~~~~

A stimulus line has 128 bits. Bits 127:124 name the thread (0 stream,
1 write, 2 read, 3 control, 15 all) and bits 123:120 the operation.

=======  ==========  ========================================================
Thread   Operation   Fields
=======  ==========  ========================================================
0        1 beat      119:108 ``i0``, 107:96 ``q0``, 95:84 ``i1``, 83:72 ``q1``,
                     71:60 ``bin_index``, 59 symbol start, 58 header,
                     57:56 pilot flags, 55:54 select placement (0 none,
                     1 anywhere in the beat's window, 2 in its transfer cycle),
                     53:52 ``hdr_table``, 51:42 ``hdr_symbols``
0        2 run       119:104 beat count, 103:92 index of the first beat,
                     91 symbol start on the first beat, 90 header, 89 pilot
                     flags drawn, 31:0 seed
0        3 select    53:52 ``hdr_table``, 51:42 ``hdr_symbols``, one cycle
0        4 drain     119:100 expected line to reach, 31:0 deadline in cycles
                     (0: none)
0        5 mode      7:0 gap percent, 15:8 longest gap, 23:16 ``llr_ready``
                     low percent, 31:24 longest drop, 33:32 ready mode
                     (0 high, 1 random drops, 2 single-cycle drops),
                     34 measure the figures
1        1 write     119:104 address, 103:72 data, 71:68 strobes,
                     67:66 expected ``bresp``, 65 marks a software sweep,
                     64 response not checked, 63 overlap the next write,
                     62 marks a ``VAR_FLOOR`` write for a window block
2        1 read      119:104 address, 103:72 expected data, 71:40 mask,
                     39:38 expected ``rresp``, 37 overlap the next read
2        2 poll      119:104 address, 103:72 value, 71:40 mask, 31:0 timeout
3        1 reset     119 core, 118 configuration, 117:116 start (0 after the
                     delay, 1 after the next AXI write starts, 2 after the next
                     read starts, 3 after the delay's number of beats),
                     115:100 delay in ``clk`` cycles, 99:84 core reset length
                     in ``clk`` cycles, 83:68 configuration reset length in
                     ``cfg_clk`` cycles
any      13          wait until the stream has taken 31:0 beats since the
                     barrier
any      14          wait 31:0 cycles
15       1 barrier   every thread waits here for the others
15       0 end       last line
=======  ==========  ========================================================

A run line stands for a sequence of beats whose bins come from a 32-bit
xorshift generator (shifts 13, 17 and 5), two steps per beat. For lane ``l``
with generator value ``r``, I is ``r[11:0]`` and Q is ``r[23:12]``, both
shifted right arithmetically by ``r[31:30]``, and the pilot flag is set when
flags are drawn and ``r[29:26]`` is 0. Indices rise by 2 from the first.

A select placed anywhere in its beat's window is pulsed in one cycle after
the previous beat transferred and no later than the beat's own transfer. The
generator attaches such a select only to a beat that does not start a new
header, because a select before that beat would be dropped and one in its
transfer cycle would not.

Expected lines
~~~~~~~~~~~~~~

An expected line has 160 bits. Bits 159:156 give its kind.

=====  ==========  ============================================================
Kind   Name        Fields
=====  ==========  ============================================================
1      word        120 ``llr_last``, 119:0 ``llr_data``, 135 latency tag valid,
                   154:136 number of the earliest beat whose last LLR is in
                   the word, 155 bound flag (one-lane files only)
2      cut         a core reset is due here
3      switch      119:100 word count ``n``, 99:92 LLR position of the symbol's
                   first LLR in the first word, 91:84 LLRs per beat; followed
                   by ``n`` pairs of words without and with the sweep
4      outcomes    119:100 words of outcome A, 99:80 words of outcome B;
                   followed by the words of A and then of B
5      window      as a switch, and 83:76 the window ``w`` in beats; followed
                   by ``n`` pairs of words with the old and the new floor
15     end         no word may follow
=====  ==========  ============================================================

The words before a cut are the stream that the beats before a core reset
would give. A core reset may lose words in flight, so the words received
before the reset must be a prefix of them. When the reset ends, comparison
goes on after the cut.

A switch block covers the symbol in which a software sweep starts at full
rate. LMS and noise updates are off for that symbol, so every carrier's LLRs
come from its old state or from the sweep's defaults, and the positions of
the LLRs are the same in both. The testbench counts the beats ``J`` of the
symbol that were taken before ``bin_ready`` fell for the sweep. An LLR at
position ``base + J * per_beat`` or later must equal the word with the sweep,
and every earlier LLR the word without it. Before the sweep is seen, words
must equal the words without it.

A window block covers the symbol after one in which a marked ``VAR_FLOOR``
write was accepted, since a scale shows in the LLRs of the next symbol. The
testbench records the ``clk`` edge at which the write was accepted and counts
the beats ``J`` of that symbol that transferred up to and including it. An
LLR of beat ``J`` or later must equal the word with the new floor, an LLR of
a beat before ``J - w`` the word with the old floor, and an LLR in between
either one. The generator makes ``w`` 9, the window of the Hussar-FEQ
interface, and the testbench fails the run when the write has not been
accepted before the block's first word.

An outcomes block covers a stretch where the specification allows two
results, for example a table write that a core reset meets. Each received
word must match the next word of one outcome, and the outcome that first
differs is dropped. The two outcomes always differ before the shorter ends.

The one-lane files also give a word its due latency and the offset of its
latest beat (``tests/cases_2k/README.rst``). A word with the bound flag set
must transfer at most 14 cycles, the requirement's bound for carriers at
12 bits, after every beat from its tag to the tag plus that offset. The
one-lane testbench checks the flag against its own record of the cycles in
which beats and words transferred, never against the generator's timing,
and fails the run with the carrier, its latency and the word. At the end of
a run it prints how many words it held to the bound and the worst latency
among their carriers.

Runs
----

The runs use the 2,048-carrier plan unless the table says otherwise. Each run
is one entry ``+test=NAME +seed=N``, and ``+period_ns`` is added last.

=================  ============================================================
Run                Covers
=================  ============================================================
``workload``       4,096-carrier plan, every carrier at 12 bits, a header
                   symbol and three payload symbols back to back, no input
                   gaps, ``llr_ready`` high; prints the figures
``mixed``          all sizes 1 to 12, codes 0, 13, 14 and 15, pilots by flag and
                   by code 13 with both mismatches, two header symbols per
                   frame, a select dropped at a new header, a select with the
                   header start, an ignored select (``hdr_symbols`` 0), two
                   selects where the later applies, random input gaps
``backpressure``   random ``llr_ready`` drops of up to 30 cycles and
                   single-cycle drops, with and without input gaps; every word
                   is compared and counted; ``CMD.FLUSH`` in mid-symbol while
                   ``llr_ready`` is held low, once after 8 beats (pipeline
                   stalled) and once after 15 (input skid also full), the
                   segment ending exactly once and the rest of the frame masked
``frame_ends``     24 segments whose LLR counts leave every remainder 0 to 23,
                   each followed by an idle gap, with a deadline of 16 cycles
                   on its last word; a segment ending in masked carriers after
                   an exact word (all-zero last word); a last beat that
                   completes the last word; a header with no select (masked
                   payload); a payload cut short by the next header; a payload
                   ended by ``CMD.FLUSH``; a remainder that does not fit in its
                   word followed in the next cycle by a beat of 24 LLRs;
                   ``HDR_SYMBOLS`` lowered below the header count between the
                   symbols of an open header, so that the next header start
                   begins a new header; a select in the cycle of a payload
                   start, with another table in the select register, holding
                   for all three symbols of its payload; last, a flush with no
                   segment open after a header and after a payload, each
                   followed by a ``STATUS`` read with ``CUR_VALID`` low and a
                   write to the last symbol's table, refused before the flush
                   and taken after it, whose word the next symbols use
``crossings``      576 table writes into both table macros while the other
                   table in the same macro streams, in two stretches with
                   random gaps and ``llr_ready`` drops of up to 16 cycles, so
                   that stalls fall between a table read and the use of its
                   word; reads of registers during writes; ``CMD.FLUSH``,
                   ``CMD.SWEEP`` and both in one write, each acting once;
                   ``SWEEP_ACTIVE`` read during a software sweep and after it
``reset_core``     core reset alone at its minimum length in mid-traffic; an
                   AXI read, register write and table write in the first cycle
                   after it; the core reset started in each of 20 cycles from
                   the start of a register write followed by a table write
                   (the table write must be carried out after the sweep when
                   the reset starts with it, later either outcome is
                   accepted); a flush request waiting through a core reset;
                   a core reset while a word waits at the pins with
                   ``llr_ready`` held low
``reset_cfg``      4,096-carrier plan with default settings; configuration reset
                   alone in mid-traffic with a read in flight, the stream
                   unchanged; an access in the first cycle after it; the reset
                   started in each of 24 cycles of a table write, a register
                   write and a flush request; afterwards both tables of the
                   written macro are used in full; 48 resets started in the
                   first 12 cycles of a table write that rewrites a word with
                   its own value while the other table of its macro streams
                   at full rate, each followed by a table write that must
                   land at its own address; a ``CMD.SWEEP`` whose wait is
                   held up by words that cannot leave (``llr_ready`` low),
                   withdrawn by the reset, after which every carrier keeps its
                   state
``reset_both``     both resets together at their minimum lengths from random
                   traffic with gaps and ``llr_ready`` drops; accesses in the
                   first cycle after them; both resets started in each of 12
                   cycles of a table write
``sweep``          ``CMD.SWEEP`` in mid-symbol at full rate, once with 24 LLRs a
                   beat and once with 11 at a nonzero fill position, so the
                   partial word spans the sweep; the following symbols compare
                   exactly
``short_symbols``  header and payload symbols of 1 to 16 beats, odd and even,
                   short last symbols ended by the next symbol start, short
                   symbols in a row, payload starts with and without a select
                   inside an open header, random gaps and single-cycle drops
``axi_tables``     reset values of every register, strobe patterns of
                   ``PILOT``, ``INIT_VAR`` and ``INIT_SCALE``,
                   unlisted bits and addresses, register addresses that are not
                   word-aligned, table writes whose address bits 1:0 are not 0,
                   overlapped reads and writes, writes to ``ID`` and
                   ``STATUS``, reads of the table window, table writes with
                   strobes other than 0xF, writes refused to the table of the
                   current header symbol, of a pending select and of the current
                   payload symbol, writes accepted during a masked symbol,
                   ``STATUS`` fields, ``INDEX_ERRORS`` from a wrong index and
                   from an index that differs from the count in bit 0 alone,
                   beats before the first symbol and beats after the last beat
                   up to saturation, ``HDR_SYMBOLS`` 0; the tables are then
                   used to show what was and was not written. Last comes
                   ``REVISION``: read, then written five times (all ones,
                   zeros, two random words on strobes 0x1 and 0x6, and a zero
                   strobe), each write answered SLVERR and followed by a read
                   of 0, with every register read before and after; 0x0024,
                   0x0030, 0x003C, 0x002D and 0x002E read and written
                   (SLVERR); then a header and a payload symbol whose LLRs
                   depend on the carrier states learned before the writes;
                   last, a write to the table of a segment just ended, taken
                   while the masked symbol behind it stalls in stage 1
                   (section Table reads in stage 1)
``arith``          eight settings of ``CTRL``, ``STEP``, ``PILOT``,
                   ``INIT_VAR`` and ``INIT_SCALE`` (LMS on pilots only, no
                   updates, step shifts 0 and 15, pilot values at full scale,
                   pilot values 0x555 and 0x2AA and their complements so that
                   every bit of the reference is set on some pilot, variances 5
                   and 262,143), with sweeps that load the new initial values,
                   and bins from near-noiseless to very noisy; BPSK carriers
                   and pilots with errors of -512 on both axes and other pairs
                   near the ceiling of ``E``, followed by a symbol near the
                   decision boundary that shows the variance in its LLRs; the
                   hard reciprocals and the ``VAR_FLOOR`` cases (below)
=================  ============================================================

Random input gaps in ``mixed``, ``backpressure``, ``crossings`` and
``short_symbols`` bring reads and write-backs of a lane to one bank. The
write-buffer assertion in the RTL checks those cycles.

A read of ``STATUS`` outside a sweep compares every bit, except
``CUR_TABLE`` while ``CUR_VALID`` is low.

The decision point of a data carrier never has bits 0 to 4 set, so only the
pilot values of ``arith`` reach those bits of the LMS reference. The flagged
pilots of one symbol are data carriers in the next, where the updated
coefficient and variance change their LLRs.

The hard cases of the reciprocal are the variances whose quotient
``(2^25 - 1) / (z * 2^xs)`` lies within 1/256 of an integer. ``arith`` sets
each of them that is a sum of two squares up to 511^2 (494 variances) on two
carriers of each lane, as the ``E`` of a BPSK carrier with ``NOISE_SHIFT`` 0.
With updates off, the next symbol reads them back on 12-bit carriers whose
bins are chosen, with the model, so that as many of their LLRs as possible
change when ``f`` moves by one, up on one carrier and down on the other.

The ``VAR_FLOOR`` cases follow the hard reciprocals in ``arith``. A floor
is read back as the reciprocals are. Symbols of BPSK carriers, with only the
noise update on, set the variance of every carrier, and the next symbol, with
updates off, puts 12-bit carriers at points whose LLRs tell the carrier's
scale from the scale that a wrong floor would give. The cases are:

* the reset value, and writes with strobes 0x1, 0x2, 0x4, 0x8, 0x6, 0x9, 0x0
  and 0xF, each read back;
* floors of 53 and 266, at which the LLRs can tell a scale from those of its
  neighbours. Two symbols, with ``NOISE_SHIFT`` 0 and then 1, set a third of
  the carriers, on both lanes, to every variance from 8 below the floor to 8
  above it, and the rest from 0 to the ceiling of ``E``. The near carriers are
  read back at the I and Q values that tell their scale from most of the
  scales of ``z`` off by one or two and of the comparison reversed;
* a floor of 0x0A5A5 against variances within 3,000 of it and spread ones;
* a floor of 0x3FFFF written with ``NOISE_EN`` low, after which every scale
  must be kept, and then a symbol with ``NOISE_EN`` high under it, which
  gives every carrier the scale 0x080;
* floors that test each bit of the normalized floor: 0x12E02 and 0x1C3F9,
  whose leading one is at an even bit (the divisor's arm shifted by one),
  and 0x21FDF and 0x36406, at an odd bit. Each was chosen from random
  floors so that, together, a flip of most of the 17 bits below the leading
  one, each way, changes the scale (16, 14, 16 and 14 such flips). With
  ``NOISE_SHIFT`` 0 and errors under 64 every carrier takes the floor's
  scale, and the read-back symbol's points tell it from the scale of one
  such flip, taken in turn along the carriers of both lanes;
* a sweep with the floor at 0x10000, after which the next symbol demaps with
  ``INIT_SCALE`` (0x9FF), 256 times the scale that the floor allows;
* two marked writes during traffic, each checked by a window block: a floor
  of 6699 written over 0 at beat 400 of a symbol with random gaps and
  ``llr_ready`` drops, where the carriers with ``E = 0`` before the window
  show floor 0, and a floor of 200 written over 6699 while ``llr_ready``
  holds the pipeline full after beat 302, where all nine beats of the window
  take the new floor.

With ``llr_ready`` held low and one word per beat, the block takes 15 beats
before ``bin_ready`` falls: one word in the output register, one in the output
skid, 12 beats in stages 1 to 12 and one in the input skid. The flush in
``backpressure`` is written only after the stream has stopped, so the point
that it ends the segment at is fixed, and it can act only once ``llr_ready``
rises again.

Figures
-------

The ``workload`` run prints its figures after the last word.
``words_per_100_cycles`` is ``floor(100 W / (c_last - c_first + 1))``, where
``W`` is the number of words and ``c_first`` and ``c_last`` are the cycles in
which the first and last word transferred, so one word per cycle gives 100.
``llr_latency_max`` is the largest number of cycles from the rising edge at
which a beat transferred at the input pins to the rising edge at which the
word that holds its last LLR transferred. The goals are at least 100 and at
most 14. The run fails only on a wrong word, not on a missed goal.
``traffic_start_ns`` and ``traffic_end_ns`` give the time of the first beat
and of the last word, for use as the window of the power analysis. Every run
prints ``cycles``, the cycles from time zero to the end of the run.

Variance floor
--------------

``VAR_FLOOR`` came with release 1.3, and its cases are part of the
``arith`` run. The testbench is release 1.3's and stays unchanged. No
other run writes the register. ``axi_tables`` reads it only in its
``REVISION`` checks (release 2.2), and still finds 0x0024 unmapped. With the floor's cases, ``arith`` takes 95,001 cycles (85,209
before the floors that test each bit of the normalized floor, 58,453
without any floor case), and the twelve runs took 4.2 s together, one after
another, in run 36 (sign-off's ``rtl_simulation_s`` under ``hussar_feq_111``;
record *Table reads in stage 1*). In
``arith`` the first marked write is accepted after 416 beats of its symbol
and the second after 302.

Each floor patch in ``tests/faults`` puts one fault into the floor's logic,
and sign-off's bench fails on every one:

=============================================  ==============================
Fault                                          Runs that fail
=============================================  ==============================
comparison reversed (the smaller value taken)  all twelve
``VAR_FLOOR`` reset to 0                       ``axi_tables``, ``arith``
bits 15:8 written on strobe 0                  ``arith``
no read-back (reads 0 with OKAY)               ``axi_tables``, ``arith``
decoded at 0x0024                              ``axi_tables``, ``arith``
the floor's divisor with the variance's        ``arith``
exponent
the lane's copy of the floor never loaded      ``arith``
=============================================  ==============================

A reset value of 0 bounds every scale as 1 does, so only the read of the
reset value shows it. Writing ``>=`` for ``>`` in the comparison changes no
output, because both arms are equal when the floor equals the variance. For
release 1.3's form of the logic, a comparison and multiplexer ahead of the
zero test, a SAT proof found the two forms equal, and a trial that held
each bit of the comparison's inputs and of the multiplexer's arms at 0 and
at 1 in lane 0 (144 faults) saw ``arith`` fail on all but that one and two
others of the same kind. The speed grade compares the lane's copy with
``v'`` and selects the normalized divisor and exponent instead; the same
argument holds for ``>=``, and neither the proof nor the trial was repeated
on this form.

Metal revision
--------------

``REVISION`` is checked at the end of ``axi_tables`` in both products
(section Runs). Its writes come after symbols that have moved the carrier
states away from the sweep's values, and a header and a payload symbol
follow them, so a write that also started a sweep would change their LLRs.
A flush at that point ends no segment and only clears ``CUR_VALID``, which
the ``STATUS`` reads after the writes compare.

Each ``REVISION`` patch in ``tests/faults`` was applied to a copy of the
project, and sign-off's bench run on the copy failed in ``axi_tables`` alone,
under ``hussar_feq_111`` and under ``hussar_feq_2k``:

==========================================  ==========================================
Fault                                       First failure in ``axi_tables``
==========================================  ==========================================
``METAL_REV`` at 1                          the first read of 0x002C returns 1
(``revision_reads_1.patch``)
a write answers OKAY                        response of the first write to 0x002C
(``revision_write_okay.patch``)
a write also loads ``VAR_FLOOR``            the read of 0x0028 after the writes
(``revision_write_to_floor.patch``)
==========================================  ==========================================

Table reads in stage 1
----------------------

Stage 1 reads a table word only for a beat with a valid table whose first
carrier starts a word of eight, and only such a beat keeps its table in use
while it waits there (*Hussar-FEQ interface*, section Where requests meet).
The beats of a masked symbol carry the table of the segment before them,
with no table valid. The last section of ``axi_tables``, in both products,
loads 12-bit codes into the last 64 beats' carriers of table 3, ends a
one-symbol segment in table 3 on those beats with ``llr_ready`` low most of
the time (ready mode 1, low percent 90, longest drop 8), starts a masked
symbol of 96 beats behind it, and writes word 0 of table 3 once the third
masked beat has transferred. Words of 12-bit carriers keep the output link
busy, so the pipeline stalls again and again while masked beats stand in
stage 1. The write must answer OKAY, and a header and a payload symbol in
table 3 then show its codes in their LLRs.

``tests/faults/tonemap_read_every_beat.patch``, a fault of both products'
sign-off configurations, turns the read request of stage 1 into
``s1_valid | s1_table_valid & (s1_carrier[2:0] == 3'd0)``: a read for every
beat, whose table is then in use in a stalled cycle. In run 36 the
testbench, run by the simulator on the patched RTL, fails in ``axi_tables``
in both products
with the write to 0x3800 answered SLVERR (response 2, expected 0), at the
run's seed 11 and at seeds 1 to 10, 12 and 13, whose ``llr_ready`` drops
differ; the unpatched RTL passes at all thirteen. Sign-off's faults check
of run 36 caught it in both products (record *Table reads in stage 1*).

Release comparison
------------------

``make rtl-equivalence`` proves the two-lane RTL equal to release 2.2's RTL
(commit f8fe378), which it takes from the repository's history. The one
change of function at two lanes since then is the flush with no segment
open, which clears ``CUR_VALID``. The proof therefore runs on a copy of
``rtl/`` to which ``tests/equivalence/idle_flush.patch`` gives back release
2.2's flush. The end that travels with a beat exists only at one lane, and
its registers are not built at two lanes, so the proof also shows that the
two-lane block is otherwise unchanged. The copy is synthesized once, and its
netlist is proved equal both to the copy's RTL and to release 2.2's RTL.
``RTL_EQUIV_PATCH`` names one more patch for the copy. With
``tests/equivalence/noise_shift_strobe.patch``, which loads
``STEP.NOISE_SHIFT`` on strobe 0, the proof against release 2.2 ends
NOT-EQUIVALENT.

Latency bound at one lane
-------------------------

``make DESIGN=hussar_feq_2k latency-bound`` measures every carrier of the
one-lane product against the requirement's bound of 14 cycles. The
generator writes the run ``latency_bound`` (``python3 tests/gen_cases.py
--bound FOLDER``), which is not one of the bench's twelve runs. It streams
seven symbols with every carrier at 12 bits and ``llr_ready`` high, with
input gaps of 1 to 3 cycles after even and after odd carriers, a gap before
a beat that ends a segment, and the five kinds of end before a beat of
``gap``, and sets the bound flag on every word that holds a carrier. The
simulator runs the one-lane testbench on it with ``+bound_survey``, under
which the bench reads every flagged word, prints each carrier over the
bound and a summary line, and then fails the run. ``tests/latency_bound.py``
judges the log:

===========================================  ================================
Outcome                                      Result
===========================================  ================================
no carrier over 14, no row                   PASS
carriers over 14, row ``latency_bound_2k``   OPEN, exit 0
in ``signoff/pending`` giving the worst
figure
anything else, a missing or second summary   FAIL
line, or a bench failure of another kind
===========================================  ================================

The check is open. An even carrier followed by a gap of ``g`` cycles leaves
after ``14 + g`` cycles, and the worst is 17 cycles after a gap of three
(section One-lane product). The judge was seen to fail with no row, with a
row that gives another figure, with no summary line, with a row and no
miss, and with a bench failure of another kind.

Limits of the checks
--------------------

Some outcomes are not fixed by the specification, and the runs avoid them:

* a flush while a select is pending;
* ``STATUS.SWEEP_ACTIVE`` during the initialization sweep, and the busy bits
  of ``CMD`` other than their final 0;
* an AXI master that lowers a valid before its handshake, which the protocol
  forbids. The master of the testbench holds every valid until its ready.

The cases of the interface document in which a table write meets a select or
a symbol start in the same cycle depend on the cycle in which the
configuration side checks the write, which is not visible at the ports. They
are not aimed at. The write buffer's fill is not visible at the ports either,
so the testbench only provides the traffic for the RTL's own assertion.

A flush that acts in the cycle of a symbol start is not aimed at either. The
core takes ``CMD.FLUSH`` through the handshake between the clocks, whose
length the ports do not show, so the testbench cannot place the flush in a
given cycle of a gap-free stream. At one lane the specification gives that
end the timing of the other ends before a beat, which ``gap`` holds to the
bound of 14.

The carrier store's assertions are enabled by the synchronized core reset
alone. From a start state of all ones that reset is released before the first
reset has reached the registers, so the assertions fire in the first cycles of
a run that starts so. Sign-off's netlist simulations, which start from random
and all-ones states, carry no assertions, and every run here starts from
zeros, so no result depends on it; the assertions are not trusted before the
first reset.

The two mutants of the default draw that survive are listed here because no
legal input shows them: a stage-1 valid that loses its reset (the first edge
inside any core reset clears it, since ``advance`` is high and ``bin_ready``
low throughout the reset) and ``s_axi_wvalid`` stuck at 1 in the write
accept (it only shows if the master lowers ``s_axi_wvalid`` before its
handshake, which AXI forbids).

Run 22 (release 2.0) drew a third survivor, in the floor's normalization of
lane 1: bit 7 of the divisor's arm for an even leading bit
(``shift_1 ? z_2[15:0] << 1 : z_2[16:0]``) held at 1. It changes the scale
only for a floor whose normalized form has that bit at 0 and whose
reciprocal crosses an integer when it is set, and no floor of the cases is
such a floor: those with an even leading bit (0 and 1, 266, 6,699 and
0x10000) keep their scale with the bit set, and 53, 200, 0x0A5A5 and
0x3FFFF take the other arm. It is a weakness of
the cases, not an input that the block cannot see. The four floors that test each bit of the normalized floor
(section Variance floor) were added to ``arith`` after release 2.0: with
them sign-off's bench catches that mutant in ``arith`` (mutants check under
``hussar_feq_111``, 29 of 30 caught, the two of release 1.2 left), and the
floor faults of ``tests/faults`` still each fail the bench. Release 2.0's
own sign-off ran without them.

One-lane product
----------------

``hussar_feq_2k`` has its own testbench, ``tb/hussar_feq_2k_tb.sv``, written
from the specification's section *One-lane product* and the interface
document's section of the same name, and its own cases in
``tests/cases_2k``, which ``python3 tests/gen_cases.py --design
hussar_feq_2k`` writes from the model's one-lane configuration. The
two-lane testbench stays as it is. The one-lane bench keeps
the structure, clocking and checks of the two-lane bench, drives one
carrier per beat and fails on a beat record with a second lane. Its twelve
runs are listed in ``designs/hussar_feq_2k.json``:

================  ============================================================
Run               What it covers at one lane
================  ============================================================
``workload``      every carrier at 12 bits, 2,048-carrier symbols; the figures
``mixed``         mixed codes, pilots and short symbols
``backpressure``  ``llr_ready`` dropped at random and held low, with flushes
``frame_ends``    header selects, frame ends, flushes, one-symbol headers
                  that end at fill 10 on a 12-bit carrier, and the flushes with
                  no segment open of the two-lane run
``crossings``     both resets at their minimum length in each cycle of a
                  transfer between the clocks
``reset_core``    the core reset alone in mid-traffic, and an access in the
                  first cycle after it ends
``reset_cfg``     the configuration reset alone in mid-traffic, and an access
                  in the first cycle after it ends
``reset_both``    both resets together from a random start state
``sweep``         sweeps after an even carrier (carrier 776, a half word kept)
                  and after an odd one (carrier 1,289)
``gap``           gaps after even carriers, each word checked against its
                  stated latency of ``14 + g``; ends before a beat in a
                  gap-free stream at 12 bits, each carrier held to the bound
                  of 14
``axi_tables``    table writes, tables in use, SLVERR above word 255 with
                  nothing written, the ignored ``PLAN_4096`` and ``ID``, and
                  last the ``REVISION`` checks of the two-lane run
``arith``         the arithmetic cases and the floors of the two-lane ``arith``
================  ============================================================

A word record of the one-lane cases can carry the latency at which the word
is due and the offset to the latest beat in the word
(``tests/cases_2k/README.rst``). The bench fails a word that leaves later
than its due latency, which is how ``gap`` checks the specification's
latency after a gap; a word that leaves early is not failed by that field,
and the word stream itself is compared word for word. The last stretch of
``gap`` sets the bound flag (section Vector files) on its 7,168 words, and
across its five ends before a beat every carrier leaves within 14 cycles. In ``workload`` the
bench measures the latency of both carriers of each word: 14 cycles for
even carriers and 13 for odd ones (``llr_latency_even_max``,
``llr_latency_odd_max``), so ``llr_latency_max`` is 14, and 50 words per 100
cycles (sign-off's function checks of run 24).

The bench fails on a patched copy of the RTL that takes a table write above
word 255 (``tests/faults/2k_table_word_limit.patch``, the fault of
``signoff/hussar_feq_2k.block.toml``), on a ``gap`` file with one due
latency lowered by a cycle, on a bound of 13 in place of 14 (at the first
bounded word of ``gap``, whose even carrier leaves after 14 cycles), and on
the two-lane cases, whose ``ID`` read differs.

Sign-off's mutants check under ``hussar_feq_2k`` first let mutant 25
through: the packer's term that puts position 8 into slot 18 of a word that
a segment end closes at fill 10, with bit 3 held at 0. No case ended a
segment at fill 10 with bit 3 of that LLR set, so ``frame_ends`` gained six
one-symbol headers of ten one-bit carriers and one 12-bit carrier at rising
noise, and the mutant is caught. Three survivors are left, none of which a
legal input shows:

* ``u_packer.stage9_count`` without its reset: it is reloaded from the
  stage-8 count, which is reset, at the first edge inside any core reset;
* ``u_ingress.beat`` without its reset: it is read only while
  ``symbol_open`` is set, and the symbol start that sets ``symbol_open``
  also clears ``beat``;
* ``~lane_new_go`` held at 1 in the carrier store's write of a new
  write-back: the write then also enters the write buffer and is written
  again with the same data to the same address in the next free cycle,
  before any newer write to that carrier, so nothing changes at the ports.

Coverage of the one-lane RTL is 100% of lines and 99.7% of branches; the
missed branch is the ``test_mode`` arm of the reset synchronizer, which the
bench holds at 0.

``make DESIGN=hussar_feq_2k xcheck`` runs the four-state reset check on the
product's top, as ``make xcheck`` does on the two-lane top
(``tests/xcheck/hussar_feq_2k_xcheck_tb.sv``): both resets are held for 12
cycles with every input at 0, and from the sixth cycle no control output
(``bin_ready``, ``llr_valid``, ``llr_last``, the AXI ready and valid
outputs and ``scan_out``) may be unknown. CI and ``make signoff-design`` run
it for both products. It fails on a copy whose output word valid in the
packer has lost its reset (``tests/faults/packer_valid_no_reset.patch``,
a fault of the product's sign-off configuration): ``llr_valid`` is unknown
in 9 cycles.

Macro rules
-----------

The macro rules of the floorplan check (``flow/macro_rules.tcl``: the macro
rows, each macro's orientation, fixed and inside the core, the north row
flush with the north edge, the row order) also run on the floorplan alone
(``make check-macros``). The two-lane block's planted fault
``tests/faults/second_row_r0.patch`` turns the second macro row to R0 and
is built only to the floorplan, because a placement of that floorplan can
stop at the placement's own port-buffer checks before the floorplan check
runs. ``make check-macros`` then fails with ``u_bank2 is R0, not MX`` and
the two other macros of the row.

Spare cells and revision pairs
------------------------------

The floorplan check (``flow/check_floorplan.tcl``, ``make check-floorplan``
in CI for both products) holds the placed database to the rules of the
spare cells and the metal revision pairs. It finds spare cells by the name
pattern ``spare_*`` and revision cells by ``revision_<b>_low`` and
``revision_<b>_high``, and reports both apart from the design's cells, each
with its count and area, and their share of the utilization. The chain
checks leave spare flops out by name and print how many they left out, and
so does the chain list of the scan shift simulation
(``tests/scan/scan_chains.tcl``).

A logic cell is any cell that is not a macro, fill, tap, spare or revision
cell. Distance is routed length, the sum of the x and y distances between
cell centres. A rule that fails prints one line that starts with
``FAULT:`` and the rule's name and names the cell, and the check fails with
the number of faults.

=================  ============================================================
Rule               Holds when
=================  ============================================================
``spare count``    Every cluster ``spare_<nnn>_*`` holds 4
                   ``sg13g2_sdfrbpq_1``, 2 ``sg13g2_inv_1``, 3
                   ``sg13g2_nand2_1``, 3 ``sg13g2_nor2_1``, one each of
                   ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
                   and ``sg13g2_buf_8``, and its own ``sg13g2_tielo`` cells.
                   Clusters are numbered from 000 without a gap. Every spare
                   cell is FIRM, and every spare gate and tie cell is
                   dont_touch.
``spare tie``      Every input of a spare gate, and D, SCD and SCE of a spare
                   flop, is on a tie cell of its own cluster. All inputs of
                   one cell are on one tie cell, and no tie cell drives more
                   than 8 inputs.
``spare output``   No output of a spare gate or flop drives a pin or a port.
``spare chain``    No spare SCD comes from a flop through buffers, and no
                   spare SCE comes from ``scan_en``.
``spare clock``    Every spare CLK comes from the ``clk`` port through
                   buffers and inverters alone, with no clock gate between.
``spare reset``    Every spare RESET_B comes through buffers from the core
                   reset, the gate that takes the output of
                   ``u_core_reset_sync``.
``spare pitch``    Every logic cell has at least 8 spare flops and 24 spare
                   gates within 250 um. Tie cells are not counted.
``revision pair``  For each bit b from 0 to 7, ``revision_<b>_low``
                   (``sg13g2_tielo``) and ``revision_<b>_high``
                   (``sg13g2_tiehi``) are present, FIRM and dont_touch, in
                   one row with one orientation, and the low cell abuts the
                   high cell on its west side. Net ``revision_<b>`` is
                   driven by one of them and reaches the register
                   ``u_regs.s_axi_rdata[b]`` through a gate, within 10
                   levels of logic. The other cell's output is open.
=================  ============================================================

The report also gives the spare count by master, the largest load of a tie
cell, the worst logic cell of the pitch rule with its place and counts, and
the cell that drives each revision bit. Spare flops get dont_touch only
after the clock tree is built, so the placed check does not look for it.

``make spare-checks`` shows each rule failing, for the product that
``DESIGN`` names (``flow/spare_checks.mk``). ``flow/spare_faults.tcl``
copies the placed database (``SPARE_CHECK_DB``, by default the flow's
``3_place.odb``) into ``spare_checks/<case>`` of the build folder, breaks
one rule in the copy, and the floorplan check runs on it. The whole copy
must pass with 0 faults. A broken copy counts only if the check fails and
prints the expected line, and that line must be absent from the whole
copy's output. A copy that cannot be made or checked counts as wrong. The
target prints one verdict for each case and fails unless all 12 are as
expected.

================  ===================================  ==========================================
Case              Change                               Expected line
================  ===================================  ==========================================
``whole``         none                                 ``0 faults``, and the check passes
``cluster``       the cluster with the most logic      ``spare pitch: ...``
                  cells within 250 um removed
``flop``          one spare flop removed               ``spare count: cluster <nnn> has 3
                                                       sg13g2_sdfrbpq_1, expected 4``
``pair-missing``  ``revision_3_high`` removed          ``revision pair: revision_3_high is
                                                       missing``
``pair-apart``    ``revision_3_high`` moved 10 um      ``revision pair: revision_3_low and
                  east                                 revision_3_high are not side by side``
``untied``        pin B of a spare NAND2 left open     ``spare tie: <cell> B is not on a tie
                                                       cell of cluster <nnn>``
``tie-load``      whole cells of a cluster moved onto  ``spare tie: <tie cell> drives <n>
                  one tie cell until it drives 9 or    inputs``
                  more inputs
``scan-data``     a spare SCD moved onto the Q of a    ``spare chain: <flop> SCD comes from the
                  chain flop                           flop <chain flop>``
``scan-enable``   a spare SCE moved onto ``scan_en``   ``spare chain: <flop> SCE is on scan_en``
``gated-clock``   a spare CLK moved onto the output    ``spare clock: <flop> CLK comes from
                  of a clock gate                      <clock gate>, not the ungated clk``
``reset``         a spare RESET_B moved onto the       ``spare reset: <flop> RESET_B is not on
                  reset of a ``cfg_clk`` register      the core reset``
``output``        a spare Q moved onto the input of a  ``spare output: <flop> Q drives
                  spare inverter                       <inverter> A``
================  ===================================  ==========================================

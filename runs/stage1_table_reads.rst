Table reads in stage 1
======================

Run 36 checks a test, not a layout. Stage 1 reads a table word only for a
beat with a valid table at the first carrier of a word, and only such a beat
keeps its table in use. ``axi_tables`` of both products ends with a table
write while a masked symbol's beats stand in stage 1 in stalled cycles
(*Hussar-FEQ verification*, section Table reads in stage 1), and a read
request of ``s1_valid | s1_table_valid & (s1_carrier[2:0] == 3'd0)`` is the
fault ``tests/faults/tonemap_read_every_beat.patch`` of both products'
sign-off configurations. No RTL, constraint or layout changed with it, so
release 2.3's layout, netlists and views (run 35) stand.

Run 36 is sign-off's function checks (``make function`` and ``make
DESIGN=hussar_feq_2k function``, four jobs each) and its faults check
(``signoff run signoff/hussar_feq_111.toml --only faults`` and the same
under ``hussar_feq_2k``, three jobs each, each with an ``--out`` of its own),
run on the working tree of the commit that adds the test, and the
simulator's runs of ``axi_tables`` of both products on the RTL and on a copy
with the fault, at the run's seed 11 and at seeds 1 to 10, 12 and 13. The
RTL passed all 26 of those runs, and the copy failed all 26 with the write
to 0x3800 answered SLVERR.

Excerpts
--------

Function checks under ``hussar_feq_111``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 167 s
    SIGNOFF PARTIAL hussar_feq_111 (not signed off): 5 passed; ...

Function checks under ``hussar_feq_2k``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 176 s
    SIGNOFF PARTIAL hussar_feq_2k (not signed off): 5 passed; ...

Faults check, with the new fault's item::

    hussar_feq_111: PASS  faults       14 of 14 items passed, 209 s
      tonemap_read_every_beat: caught by bench:run/test=axi_tables,seed=11:
      BENCH FAIL write to 3800 with data 493a2b1c strobe f: response 2,
      expected 0 (test axi_tables, cycle 27120)
    hussar_feq_2k: PASS  faults       6 of 6 items passed, 121 s
      tonemap_read_every_beat: caught by bench:run/test=axi_tables,seed=11:
      BENCH FAIL write to 3800 with data 493a2b1c strobe f: response 2,
      expected 0 (test axi_tables, cycle 40378)

Figures of run 36, from the reports' figures:

==============================  ===================  ===================
Figure                          ``hussar_feq_111``   ``hussar_feq_2k``
==============================  ===================  ===================
``rtl_simulation_s``            4.2                  4.7
``lines_percent``               100                  100
``branches_percent``            99.75                99.75
``mutants_percent``             96.7                 96.7
``control_mutants_percent``     95                   90
``bench_words_per_100_cycles``  100                  50
``bench_llr_latency_max``       13                   14
==============================  ===================  ===================

The bench's ``axi_tables`` run now takes 29,849 cycles at two lanes and
45,059 at one lane (23,731 and 36,927 before), as the simulator printed
them on the RTL at the bench's default period.

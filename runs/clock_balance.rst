Balance of the two clock trees
==============================

Run 10 built the ``cfg_clk`` tree for its 164 registers alone, so that it
reached them 1.265 ns before the ``clk`` tree reached its 4,586 registers at
the slow corner, and 0.560 ns before at the fast corner (``make
clock-report`` on the routed database of run 10: mean register arrivals of
1.840 and 0.575 ns slow, 0.823 and 0.263 ns fast). The two clocks are timed
as one, with single-cycle paths between them, so the difference was spent
from every path between the domains and had to be balanced at the chip,
which the pin skew allowed by the integration notes (0.3 ns) could not do.

Run 11 delays the ``cfg_clk`` tree at its root with a chain of
``sg13g2_buf_4``, inserted in the hook that follows the tree
(``flow/repair_after_tree.tcl``) before timing repair, and marked
``dont_touch``. The number of stages is a setting (``CFG_CLK_DELAY_STAGES``
in ``flow/config.mk``), taken from the routed gap of run 10 and the delay of
one stage: 1.265 / 0.124 = 10.2 at the slow corner, 0.560 / 0.052 = 10.8 at
the fast corner, so ten stages. The hook writes the estimate of the result
into ``4_clock_balance.txt``:

::

    mean register arrival in ns, slow corner late and fast corner early, estimated from placement
    clk                 2.097   0.926
    cfg_clk, tree       0.655   0.307
    cfg_clk, chain      1.931   0.795
    chain of 10 stages at cfg_clk

The placement estimate reads the ``clk`` tree about 0.15 ns longer than
extraction does after routing, so the estimated gap of 0.166 ns is not the
routed one. The clock report of run 11, on the routed database with
extracted parasitics:

=======  ===========  =====  ==========  =====
Corner   Clock        Sinks  Mean (ns)   Skew
=======  ===========  =====  ==========  =====
slow     ``clk``      4,586  1.835       0.216
slow     ``cfg_clk``  164    1.822       0.028
fast     ``clk``      4,586  0.820       0.078
fast     ``cfg_clk``  164    0.789       0.006
=======  ===========  =====  ==========  =====

The means now differ by 0.013 ns (slow) and 0.031 ns (fast). Sign-off's
slack and electrical groups on run 11 (``--only slack,electrical``) passed
with setup +0.685 ns (slow, ``hdr_symbols[5]`` into the ingress) and hold
+0.050 ns (fast, ``bin_i[12]`` into the ingress skid), against +0.861 and
+0.066 ns in run 10. Both worst paths start at input ports of the ``clk``
domain, not between the clocks. The repair after the tree added 459 hold
buffers.

Decision: keep the chain of ten stages. The stage count is fixed, not
computed by the hook, so that a run repeats exactly; a change of the tree
that moves the routed gap by more than half a stage (0.06 ns) calls for a
new count from the clock report.

Check of the balance
--------------------

From run 12 the clock report of ``make signoff`` also gives the worst setup
and hold slack of the paths between the clocks in each direction, and fails
when the mean register arrivals of the two trees differ by more than the
0.1 ns that *Hussar-FEQ specification*, section Clocks, derives. On the
routed database of run 12:

::

    paths between the clocks, worst slack in ns
    clk      to cfg_clk  setup   6.423  hold   0.604
    cfg_clk  to clk      setup   1.362  hold   0.966
    clock balance PASS: cfg_clk minus clk -0.013 ns, bound 0.100 ns, corner slow

    paths between the clocks, worst slack in ns
    clk      to cfg_clk  setup   8.147  hold   0.067
    cfg_clk  to clk      setup   6.070  hold   0.225
    clock balance PASS: cfg_clk minus clk -0.031 ns, bound 0.100 ns, corner fast

The check was seen to fail on a layout built to GDS with the chain taken
out (``CFG_CLK_DELAY_STAGES=0``, the same checkout otherwise, in a build
folder of its own). The slow corner stopped the report with

::

    cfg_clk  registers     164   0.552   0.575   0.585   0.033   0.524   0.615
    clock balance FAIL: cfg_clk minus clk -1.265 ns, bound 0.100 ns, corner slow

and ``make clock-report`` exited with an error. This is the gap of run 10,
which had no chain.

Extraction as sign-off, runs 12 to 14
-------------------------------------

From run 12 the clock report extracts as sign-off does: the kit's cut
resistances from the technology LEF and the capacitance scaled by 1.12 at
the slow and 0.88 at the fast corner. From run 14 it also reports the
typical corner. The gaps, ``cfg_clk`` minus ``clk`` in mean register
arrival, in ns:

===  ==========================================  ======  =======  ======
Run  Layout                                      Slow    Typical  Fast
===  ==========================================  ======  =======  ======
12   ten stages                                  -0.107  --       -0.071
13   eleven stages                               -0.003  --       -0.036
14   port buffers at their pins, eleven stages   +0.087  +0.027   +0.012
14   port buffers at their pins, ten stages      -0.035  -0.047   -0.037
===  ==========================================  ======  =======  ======

Run 12 failed the bound, so run 13 took an eleventh stage (clock report of
run 13's clean build: ``clk`` 2.013 ns and ``cfg_clk`` 2.011 ns at the slow
corner, 0.914 and 0.878 ns at the fast corner). Run 14 puts every port
buffer at its pin (record *Hand-off views*), which moved the ``clk`` tree:
with eleven stages, in a build of its own, ``cfg_clk`` came 0.087 ns late at
the slow corner, within the bound but with 13 ps to spare. Ten stages, built
to GDS in the same way, left each corner under 0.05 ns, so run 14 keeps ten.
The clock report of run 14, from its clean build:

::

    clk      registers    4586   1.880   1.985   2.121   0.242   1.786   2.227
    cfg_clk  registers     164   1.945   1.950   1.956   0.011   1.848   2.054
    cfg_clk  to clk      setup   1.303  hold   0.967
    clock balance PASS: cfg_clk minus clk -0.035 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.047 ns, bound 0.100 ns, corner typ
    clk      to cfg_clk  setup   6.685  hold   0.133
    cfg_clk  to clk      setup   6.171  hold   0.133
    clock balance PASS: cfg_clk minus clk -0.037 ns, bound 0.100 ns, corner fast

The worst paths between the clocks keep 1.303 ns of setup at the slow
corner and 0.133 ns of hold at the fast corner, after the 0.3 ns of pin
skew in the uncertainty.

Test mode in the flow's constraints
===================================

The flow's constraints first left ``scan_en`` and ``test_mode`` free, so
that layout would time the shift paths at the functional periods. With
``test_mode`` free the raw resets' bypass past the synchronizers is timed
as well: ``rst_n`` arrives 4.0 ns after the clock and must reach the reset
pin of every core flop within the 10 ns period. In run 4 every failing
endpoint was a reset pin on that path, at placement with ideal clocks.

::

    setup wns -0.431 ns, tns -26.076 ns (worst corner, placed, ideal clocks)
    max_delay/setup group asynchronous
    gen_lane[1].u_lane.u_noise.s11_divisor[1]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    9.45    9.88   -0.43 (VIOLATED)
    u_packer.word_llr[71]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    9.37    9.68   -0.30 (VIOLATED)

No mode has that path at 10 ns. In functional mode ``test_mode`` is low and
the bypass is off, and in shift mode both clocks run at 40 ns. The flow's
constraints now hold ``test_mode`` low, with the reason written above the
case analysis, and ``scan_en`` stays free, so the scan paths still get
their hold repair in the flow. Sign-off's shift mode times the bypass.

=========================  ===========  ===========
Figure                     Run 4        Run 5
=========================  ===========  ===========
synthesis, estimated       -0.35 ns     +0.12 ns
setup slack
placed setup WNS           -0.431 ns    +0.537 ns
placed setup TNS           -26.08 ns    0
worst placed path          reset pins   ingress
=========================  ===========  ===========

Synthesis had also spent effort on the bypass, which it named as its latest
path, and came out 484 cells smaller once the path was gone.

The worst functional path of run 8 runs from the input ``hdr_symbols[7]``,
with its 5.5 ns budget, through about 17 gates of the ingress's segment count to
``u_ingress.segment_left[9]``, with +0.53 ns at placement. Registering the
header select before the count would give that path a full cycle, if the
slack falls after the tree.

The removal check on the bypass in shift mode has not been timed yet. It
needs the tree and is left to sign-off.

Two-lane block, new build
=========================

The carrier count became a parameter of the RTL for the one-lane product,
and ``make rtl-equivalence`` proves the two-lane RTL equal to release 2.0's.
Equal function does not make an equal netlist or layout, so the two-lane
block built from the new RTL is a new build. Run 25 built it with ``make
DESIGN=hussar_feq signoff-design`` from a clean checkout of commit af4191a
into an empty build folder, on eight threads for the layout tool and four
jobs for sign-off, to see whether it signs off again at both levels with
the footprint of release 2.0.

Synthesis gave 41,815 cells and 4,808 registers (release 2.0: 41,682 and
4,808), and estimated 9 ns met with 0.22 ns to spare. The proof against
release 2.0's RTL ran first and passed: the current RTL's netlist is
equivalent to both the current RTL and release 2.0's. Placement read
-0.209 ns at 9 ns with ideal clocks, the repair after the tree read
+0.220 ns and the repair at global routing +0.160 ns, with 1 track of
overflow; detailed routing ended with no violation, and the repair stage on
the routed layout found setup at +0.192 ns and hold at +0.051 ns on the
flow's extraction, inside its margins, and changed nothing.

Sign-off at 9 ns
----------------

``make`` stopped after the grade's sign-off, which ended::

    FAIL  record       18 of 19 items passed
            fail wire_length_um: 2.5097e+06, recorded as 2.5617e+06 (within 5.12e+04)
    SIGNOFF FAIL hussar_feq_111 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check of the layout passed. The one miss is the record: the new
build has 2.03% less wire than release 2.0's recorded figure, and the bar is
2%. The other recorded figures stay inside their bars:

======================  ====================  ====================
Figure                  Release 2.0 (run 22)  Run 25
======================  ====================  ====================
setup, slow corner      +0.333 ns             +0.196 ns
hold, fast corner       +0.063 ns             +0.049 ns
power, workload         94.6 mW               93.5 mW
synthesized cells       41,676                41,809
placed cells            48,407                48,295
wire length             2,561,730 um          2,509,667 um
static drop             0.046%                0.056%
======================  ====================  ====================

The worst setup path is still the header select's entry decision
(``hdr_symbols[2]`` to ``u_ingress.skid_table_held[1]``), and the worst hold
path runs from ``scan_in[4]`` into a capture register of the carrier store.

Project checks
--------------

The rest of ``make signoff-design`` was run by hand on run 25's build, in
the order of the target: ``signoff run signoff/hussar_feq.toml -j 4 --out
build/signoff/hussar_feq``, ``make views``, ``make -k check-views``,
``make fill-timing`` and ``make density``. Together with the checks that
ran before the sign-off::

    rtl-equivalence: the two-lane RTL equals release f32e707's
    SCAN PASS 8 chains, 3309 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk +0.077 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk +0.038 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk +0.035 ns, bound 0.100 ns, corner fast
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.3 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    utilization 43.7 %, cell density outside the macros 21.2 %
    fill check: PASS, 1863027 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    LEF PASS
    FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

The routed netlist was also proved equal to the RTL (``make
equivalence-final``). The footprint's reference is release 1.3's LEF, whose
outline, pins, pin shapes and pin order release 2.0 keeps byte for byte, so
the new build keeps release 2.0's footprint; 318 pins have other antenna
figures, and no obstruction shape was added or removed.

The SDC check of the views failed with 29 findings: the views hand the
chip the committed constraints, and the loop that picked the scan chains on
``clk`` was a ``for`` loop, which the check does not read, so in its reading
the scan ports had no budget. Commit e8f3fec writes it as a ``foreach`` over
the chain numbers, which gives the same delays in the layout tool for both
products; the check passes on run 25's view SDC with those lines (670 port
delays on 335 ports).

At 10 ns, under the block's own limits, on the same database::

    FAIL  record       18 of 19 items passed
            fail wire_length_um: 2.5097e+06, recorded as 2.5617e+06 (within 5.12e+04)
    SIGNOFF FAIL hussar_feq (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

with setup +1.196 ns, hold +0.049 ns, 84.1 mW and a drop of 0.051%
(release 2.0: +1.333 ns, +0.063 ns, 85.2 mW, 0.041%).

The density configuration failed on one item that release 2.0 met: the
800 um window of Metal2 at (1600, 400) has 24.98% against the kit's 25%
(rule M2Fil.h). Its other failures are the pending global minimums, with
figures close to release 2.0's (Activ 31.89%, Metal2 32.41%, Metal3 32.43%,
Metal4 33.98%, Metal5 34.57%, TopMetal2 0%). The window is listed in
``signoff/pending``; the fill stage's tiles are to reach it before the
two-lane block's next release.

Setup at 9 ns against release 2.0
---------------------------------

The worst setup path at 9 ns in the slow corner is the entry decision of
the header select in both builds, but it ends at a different register. In
run 22 (release 2.0) it runs from ``hdr_symbols[9]`` to
``u_ingress.s1_table_held[1]`` at +0.333 ns. In run 25 (the new build) it
runs from ``hdr_symbols[2]`` to ``u_ingress.skid_table_held[1]`` at +0.196
ns. The same endpoints read +0.489 ns (``skid_table_held[1]``) in run 22
and +0.267 ns (``s1_table_held[1]``) in run 25. Every figure in the table
comes from the sign-off report of the speed grade in each build, functional
mode, slow corner (``signoff/hussar_feq_111/timing/func/slow_1p08V_125C``,
files ``setup.rpt`` and ``sta.tsv``). The clock arrivals are the late
arrival at the reference register of the input delay and the early arrival
at the capturing register.

==========================================  ==========================  ============================
Figure                                      Run 22 (release 2.0)        Run 25
==========================================  ==========================  ============================
startpoint                                  ``hdr_symbols[9]``          ``hdr_symbols[2]``
endpoint                                    ``s1_table_held[1]``        ``skid_table_held[1]``
slack                                       +0.333 ns                   +0.196 ns
data arrival                                9.834 ns                    9.902 ns
clock at launch (input delay reference)     2.023 ns                    1.952 ns
clock at capture                            1.812 ns                    1.730 ns
setup time of the register                  0.345 ns                    0.332 ns
port to D, placed cells                     2.312 ns, 17 cells          2.450 ns, 18 cells
delay cell on the path                      none                        0.333 ns (``hold9889``)
routed wire on the path                     1,455 um                    1,520 um
slack of the other build's worst endpoint   +0.489 ns                   +0.267 ns
same endpoint, synthesized netlist          +1.216 ns, 12 gates         +1.333 ns, 12 gates
==========================================  ==========================  ============================

The netlist did not move the path. In the synthesized netlists the two
endpoints have the same entry logic, 12 gates from the port to D, and run
25 is faster at both (+1.333 against +1.177 ns at ``skid_table_held[1]``,
+1.247 against +1.216 ns at ``s1_table_held[1]``, with ideal clocks and no
wires). The clocks moved little. The launch reference is 0.071 ns earlier
in run 25 and the capture 0.083 ns earlier, a net loss of 0.012 ns, which
the 0.013 ns shorter setup time returns. Both builds take the same route
across the die: from the west pins to the decision gates near x = 650 um
and on to the ingress registers near x = 1,000 um, with about 1.5 mm of
wire. The loss of 0.138 ns lies in the data path, which is less than the
delay cell that the hold repair of the layout placed right in front of D
(``hold9889``, ``sg13g2_dlygate4sd2_1``, 0.333 ns). The second endpoint in
run 25 has one as well (``hold9882``, ``sg13g2_dlygate4sd1_1``, 0.288 ns,
one gate before D). Run 22 has none on these paths. The repair after the
clock tree placed both cells and found more hold endpoints in run 25 than
in run 22 (383 against 245, with 353 cells inserted against 258, from the
log of the clock tree stage). In run 22 the hold cell of
``skid_table_held[1]`` sits on the side input from
``u_regs.hdr_table_reg[1]`` (``hold9880``), where it does not delay the
header select. Run 25 has a cell on that input too (``hold9976``), in
addition to the one at D.

The cells are not needed on the routed database of run 25. At the fast
corner the hold slack at the two D pins is +0.405 and +0.413 ns, and the
cells add only 0.114 and 0.085 ns there. Without them the two endpoints
would have about +0.53 and +0.55 ns of setup slack. The next path in run 25
would then be ``hdr_symbols[2]`` to ``u_ingress.segment_left_held[9]`` at
+0.291 ns (run 22: +0.440 ns). That loss comes from synthesis: the path has
one more level in run 25 (11 gates against 10, with an ``and3`` after the
decision), and its synthesized slack is +0.994 against +1.137 ns.

Both sign-off figures were reproduced by timing each build's database with
its sign-off parasitics and the constraints that sign-off wrote out (setup
+0.3326 and +0.1959 ns, hold +0.0634 and +0.0489 ns). The synthesized
netlists were timed in the slow corner with the header select's 5.5 ns
input delay, ideal clocks and no wire load. The following were not
measured. The database before the repair after the clock tree was not kept,
so it is not known which hold path the repair was fixing when it placed the
two cells. No layout without the cells was built, so +0.53 ns is the
signed-off slack plus the cell delay and not a timed figure. The typical
corner and shift mode were not examined.

What follows
------------

The main line's two-lane block is not released: its recorded figures are
release 2.0's, and the wire length of the new build is 2.03% away from them.
Its next release fills the Metal2 window, renews the record with
``--record`` after a full ``make signoff`` from a clean checkout, and runs
the views' SDC check with the corrected constraints. Release 2.0 stays the build that a chip takes.

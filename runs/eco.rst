ECO of release 1.3
==================

Release 1.3 adds the floor on the variance of the LLR scale (``VAR_FLOOR``
at 0x0028, *Hussar-FEQ interface*) to release 1.2's routed layout as a
functional ECO. Release 1.2's RTL, testbench, model, cases, constraints and
flow are unchanged, and ``make`` rebuilds its routed database from them. The
change is made on a copy and on that database.

The patch
---------

``eco/rtl.patch`` adds ``rtl/feq_floor_select.v`` (the comparison of the
floor with the stage-8 variance and the 18-bit multiplexer) and changes
``feq_regs.v`` (the register, its write decode, the ``SLVERR`` decode of
both channels and the read-back), ``feq_noise.v`` (``z`` from the
selection), ``feq_lane.v`` and ``hussar_feq.v`` (the floor's wires).
``eco/model.patch`` and ``eco/tests.patch`` change the model, the case
generator and the testbench (the arithmetic run's floor cases and the check
of a write during traffic outside its window). ``make eco-src`` applies the
three to a copy in ``build/eco/src`` with no fuzz, writes the copy's cases,
and fails unless the eleven other runs' case files equal release 1.2's.

The stage
---------

``make eco`` runs the stage on release 1.2's ``6_final.odb``, a database
after each step (``eco_1_netlist.odb`` to ``eco_5_route.odb`` in the
flow's ``eco`` variant), then the flow's final report, the GDS, and the
fill stage with the kit's fill and the tiles.

1. ``eco/eco_patch.py`` reads the synthesis of the patched RTL and the
   floor selection synthesized alone (``tools/synth_module.tcl``), and
   writes the edits as Tcl lists. In the registers these are the
   next-state cones of the registers whose function the new address
   changes (``write_error``, ``read_error``, ``s_axi_rdata[17:0]``) and of
   the 18 new floor registers, cut at registers, ports and the reset that
   the registers take. In each lane the edit is the small netlist of the
   selection.
2. ``eco/edit.tcl``, netlist: the new registers as scan flops; the cones'
   cells; each changed register's D pin on its new cone; in each lane the
   loads of the stage-8 variance registers that feed only stage 9 moved
   to the selection's outputs (107 pins, one through a buffer that also
   feeds the write-back register), and the selection's inputs on the
   variance and the floor; then every gate that drives nothing is removed.
3. Places: fillers out, every frozen cell locked, the placer spreads the
   new cells among them (``global_placement -incremental``); the floor
   registers move to the middle of the selections they feed and the rest
   is placed again around them; scan, reset and enable nets; legal places.
4. Scan and clock: the 18 registers join the ``cfg_clk`` chain (chain 7,
   164 to 182 flops) after its member nearest to them, in a walk from
   nearest to nearest; groups of six get a leaf buffer like the tree's,
   one level above the old leaves (see Timing).
5. Repair: every frozen cell and every net that the ECO did not touch is
   dont_touch and locked; ``repair_design``, setup repair with a margin
   of 0.3 ns on placement estimates, hold repair; legal places; fillers
   back under their old names where no new cell stands, new fillers in
   the gaps that are left. The stage fails if a port's net changed.
6. ``eco/route.tcl``: the incremental global route closes with the edits;
   detailed routing of the touched nets, antenna repair and check.

Count and targets
-----------------

Before the first layout run the patch counted 491 cells: 275 in the copied
register cones, 18 floor registers, 97 in each lane's selection, one
inverter for the floor bit that resets to 1 (its register holds the
complement), and three clock leaves. The frozen synthesis holds 153 gates
that only the changed registers' old cones use. The plan's estimate of 200
to 300 cells added took the read-back cones as small; the read data's
cones for bits 17 to 0 are 200 cells in the patched synthesis and 186 in
release 1.2's. The targets in the ECO's configuration are 900 cells added
(the count and up to 400 for buffering and repair), 200 removed and 1,500
nets rerouted.

Trials
------

The stage was brought up on release 1.2's database of run 16, in a build
folder of its own. Slack below is the layout tool's placement estimate of
the stage's repair, or sign-off's reading (``--only slack``) of the routed
result, at the slow corner. Release 1.2's path through stage 9 of the noise
unit had +1.76 ns at sign-off (+1.71 ns estimated); the selection, about
1.0 ns of logic alone, stands in front of it, and the floor reaches it from
the registers as a ``cfg_clk`` to ``clk`` path with 0.3 ns more
uncertainty.

=====  ===================================================  =============  ============  =====
Trial  Change                                               Estimate (ns)  Sign-off      Cells
=====  ===================================================  =============  ============  =====
a      new cells at the mean place of their neighbours      -0.94          --            --
b      the placer spreads the new cells among locked ones   -0.35          --            --
c      floor registers in the middle of the selections      -0.15          --            --
d      weight 4 on the floor's nets in placement            -0.46          --            --
e      c with the selection at high effort for speed and    -0.02          +0.064        --
       a repair margin of 0.1 ns
f      e with a repair margin of 0.3 ns                     -0.06          +0.082        --
g      f with the floor registers' leaves one level up      +0.09          +0.222        --
g2     g without the sizing step of trial c                 +0.07          +0.163        813
h      g2 with the reset read where the layout has it       -0.09          +0.034        703
i      h with a repair margin of 0.5 ns                     -0.05          +0.054        809
j      h with the floor registers pulled towards lane 0     -0.03          +0.038        920
=====  ===================================================  =============  ============  =====

In trial a the legalizer moved 217 cells by up to 282.5 um, because all new
cells of a lane started near one point; the placer (b) moved none by more
than 44 um. Trial d was dropped. From trial c to g a step let repair size the frozen
stage-9 cells in place where they fit; it never kept a size, and trial g2
drops it. Sizing 20 cells of one such path by hand gained 0.09 ns on the
estimate. In trial g the floor registers' clock comes one buffer earlier
(1.8 against 2.0 ns of insertion at the slow corner): they launch the path
of least slack, their own inputs are AXI writes of 20 ns, and an earlier
clock only widens their hold. Trial g's views had a LEF that differed from
release 1.2's in the antenna figures of ``test_mode``: the read-back cone
of ``STATUS`` had brought a copy of the test-mode reset multiplexer onto
the port's net. From trial h the cones stop at the reset as the registers
take it and read it from the layout's own multiplexer, and the stage fails
if any port's net changes. Trial h is the stage as committed; i and j were
not kept, since neither moved the slack by more than 0.02 ns and both
added cells. Cells are those of the stage's list of added cells, where
that trial's list was kept.

Smaller faults on the way: two makes that rebuilt ``build/eco/src`` at
once left it half written (``make eco-src`` is not safe to run twice at
once); the database keeps bus brackets of instance names escaped, so the
stage looks names up in that form; and on bit 29 of each lane a buffer of
the stage-8 variance fed the write-back register and stage 9 at once, so
the stage moves the stage-9 loads behind a buffer and leaves the buffer on
the register.

Run 17
------

Run 17 (record *Release 1.3*) built the stage from a clean checkout. Its
steps took 0.4 s (netlist), 0.7 s (places, scan and clock), 9.1 s (repair),
0.7 s (fillers and global routes) and 2.1 s (detailed routing and
antennas), on eight threads; the final report, the GDS and the fill stage
took about 12 minutes more. The stage's log:

::

    eco: 107 loads of the stage-8 variance moved to the floor selection
    eco: 488 cells added, 161 removed
    eco: chain 7 takes 18 registers after u_regs.init_var\[8\]$_DFFE_PP1P_, now 182 long
    eco: 3 clock leaves of sg13g2_buf_8 for 18 registers
    eco: 192190 fillers taken out, 191410 put back under their names

The ECO's sign-off reads the change against release 1.2's final DEF:

=====================  =========  ======  ======================================================
Figure                 Run 17     Target  Of which
=====================  =========  ======  ======================================================
``cells_added``        703        900     258 in the register cones, 192 in the two selections,
                                          18 floor registers, 3 clock leaves, one inverter;
                                          130 setup and 80 slew, load and fanout buffers,
                                          21 hold cells
``cells_removed``      161        200     gates of the old write-error, read-error and read-data
                                          cones, with their buffers, hold cells and antenna
                                          diodes
``cells_moved``        0          --      every frozen cell stays where it was
``cells_resized``      0          --
``nets_rerouted``      1,251      1,500   the stage lists 772 nets whose pins it changed; the
                                          rest are nets that the router moved to make way
=====================  =========  ======  ======================================================

Timing and drop, from the two sign-off reports of run 17 (release 1.2 in
``build/signoff/hussar_feq``, the ECO in ``build/signoff/hussar_feq_eco``):

===================================  ===========  ==========
Figure                               Release 1.2  ECO
===================================  ===========  ==========
setup, functional, slow corner       +0.687 ns    +0.034 ns
setup, functional, typical corner    +2.005 ns    +2.003 ns
setup, functional, fast corner       +2.774 ns    +2.773 ns
hold, functional, fast corner        +0.086 ns    +0.068 ns
hold, functional, slow corner        +0.254 ns    +0.249 ns
setup, shift, slow corner            +25.63 ns    +24.74 ns
power, workload                      84.1 mW      84.3 mW
static drop, VDD                     0.069%       0.069%
placed cells                         47,531       48,073
utilization                          43.4%        43.5%
===================================  ===========  ==========

``make eco-timing`` times both layouts again in OpenSTA with sign-off's
netlists and parasitics, functional mode, and sets them side by side
(``build/eco/timing/report.txt``):

::

    corner  paths                             release 1.2      ECO
    slow    worst setup                            +0.689   +0.034
    slow    cfg_clk to clk setup                   +1.413   +0.034
    slow    cfg_clk to clk hold                    +0.963   +0.728
    slow    through the new cells setup                 -   +0.034
    slow    through the new cells hold                  -   +0.338
    slow    release 1.2 worst 20, most lost                 -0.043
    typ     cfg_clk to clk setup                   +4.468   +3.592
    typ     through the new cells hold                  -   +0.196
    typ     release 1.2 worst 20, most lost                 -0.009
    fast    worst hold                             +0.086   +0.068
    fast    cfg_clk to clk hold                    +0.133   +0.068
    fast    through the new cells setup                 -   +5.623
    fast    through the new cells hold                  -   +0.068
    fast    release 1.2 worst 20, most lost                 -0.005
    ECO TIMING PASS

The new worst path runs from a floor register through lane 0's selection
and the stage-9 cone (``u_regs.var_floor[5]`` to
``gen_lane[0].u_lane.u_noise.s9_remainder[8]``); release 1.2's twenty worst
endpoints at each corner lose at most 0.043 ns, inside the record's
tolerance of 2% of the period. The fast corner's worst hold, +0.068 ns, is
on the floor's own path to stage 9, a ``cfg_clk`` to ``clk`` path with
0.35 ns of hold uncertainty that the earlier clock of the floor registers
narrows; release 1.2's paths keep +0.086 ns. OpenSTA reads release 1.2's
worst setup 2 ps above sign-off's.

Not done: the stage does not repair timing again on extracted wires, since
sign-off found no violation; the slack of the floor's path, +0.034 ns at
the slow corner, is the block's least.

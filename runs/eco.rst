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

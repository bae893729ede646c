Carrier bits in the lane pipelines
==================================

The lane pipeline carried the full 12-bit carrier number from stage 4 to the
write-back, although with two lanes its bit 0 is the lane's own number and
constant within the lane. From run 12 each lane has a ``LANE_BITS``
parameter (1 with two lanes, 0 with one), carries only the bits above it,
and ties its lane number below them at the write-back output. The carrier
store reads the same 12-bit write-back carrier as before.

Before the change, the cell budget of *Hussar-FEQ specification* said that
nine flops per lane held the constant bit. The netlists show otherwise:
synthesis of the frozen RTL had already dropped those registers, since each
was loaded with a constant and reset to the same value. The netlist of run
11 has no register for carrier bit 0 at any stage, and 198 carrier registers
in all (two lanes, nine stages, 11 bits).

================================  ==========  ==========
Figure                            Run 11      Run 12
================================  ==========  ==========
cells after synthesis, two lanes  40,633      40,633
registers after synthesis         4,750       4,750
cells after synthesis, one lane   22,266      22,266
carrier registers, two lanes      198         198
================================  ==========  ==========

With the 22 write-back registers renamed from ``s12_wb_carrier`` to
``s12_carrier``, the synthesized netlist of run 12 is identical to that of
run 11, and so are the routed netlist and the final DEF. The layout is
therefore unchanged, and so is the balance of the clock trees.

On the new RTL, sign-off's function groups (``make function``) passed: the
bench in all 16 runs (workload 100 words per 100 cycles, latency 13),
coverage of 850 of 850 lines and 361 of 362 branches, and mutants at 29 of 30
caught (the two survivors listed in *Hussar-FEQ verification*). The
equivalence check proved the placed and the routed netlists of run 12 equal
to the new RTL (exit 0 on both).

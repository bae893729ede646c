Timing at 9 ns
==============

The speed grade runs the core clock at 9 ns and ``cfg_clk`` at 18 ns on the
footprint of release 1.3. Runs 18 to 20 took the folded RTL of release 1.3
through the flow at ``CORE_PERIOD = 9.0`` with scan flops, clock gates, the
5% derates and the constraints' uncertainty in, read the paths by class and
fixed each class in the RTL where it starts. The flow, floorplan and
outline were not changed. Each run used eight threads.

Placed and global-routed figures below are the layout tool's reading with
the flow's constraints (``scan_en`` free) and the placement estimate of the
wires; placed figures have ideal clocks, global-routed ones propagated
clocks. "Flow" is the figure that the flow's own repair printed after global
routing, on the global router's wires. Routed figures are read with
``constraints/func.sdc`` at 9 ns on the flow's extraction, and run 20 also
by sign-off's timing groups (``signoff run signoff/hussar_feq_111.toml
--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).

Run 18: the folded RTL
----------------------

Commit 999492f. Synthesis gave 41,605 cells and 4,768 registers (1.921 mm2)
and estimated 9 ns met with 0.21 ns to spare. The placed layout read a worst
slack of -0.225 ns and a total of -1.44 ns, all of it on the header select::

    -0.225  hdr_symbols[2] -> u_ingress.segment_left[7]    (10 endpoints)
    -0.221  hdr_symbols[*] -> u_ingress.symbol_last
    -0.193  hdr_symbols[*] -> u_ingress.s1_table[*]
    -0.048  hdr_symbols[*] -> u_ingress.bin_ready, cur_table[*]
    +0.484  u_regs.mu_shift[*] -> gen_lane[*].u_lane.s8_state[*]
    +0.543  u_store.s3_slot -> gen_lane[*].u_lane.u_equalizer.s4_common[*]
    +0.883  u_regs.var_floor[*] -> gen_lane[*].u_lane.u_noise.s9_remainder[*]

The path from ``hdr_symbols[2]`` spent 1.26 ns in the non-zero test of
``hdr_symbols`` and the select decision, and then ran through the select's
decrement of the frame length and its compare with 1 into
``segment_left``, 8.594 ns against 8.369 ns required. At global routing the
flow's repair read +0.165 ns with the header class still first, and 5
tracks of overflow.

Run 19: the header select taken a cycle late
--------------------------------------------

The select's table and length now reach the segment registers a cycle
late, from ``sel_table`` and ``sel_symbols``, which every new select loads
(commit e4708ca). Only the entry decision still follows ``hdr_valid`` in
the flag's cycle. Synthesis: 41,723 cells, 4,771 registers. Global
routing: flow +0.212 ns, 1 track of overflow. The estimate with propagated
clocks now put a new class first::

    -0.397  u_store.s3_slot -> gen_lane[1].u_lane.u_equalizer.s4_real[14]

One ``s3_slot`` register selected the bank word of both lanes, 128
multiplexers across the die, and its buffer tree took 3.3 ns (2.29 ns to
5.63 ns) before the equalizer's multipliers began. Routed, with the flow's
extraction, the header class had more than 0.9 ns and the worst paths were::

    +0.276  u_regs.var_floor[*] -> gen_lane[*].u_lane.u_noise.s9_remainder[*]
    +0.325  u_regs.mu_shift[*] -> gen_lane[*].u_lane.s8_state[*]
    +0.351  u_regs.noise_shift[*] -> gen_lane[*].u_lane.s8_state[*]
    +0.385  u_store.s3_slot -> gen_lane[*].u_lane.u_equalizer.s4_real[*]
    +0.431  gen_lane[*].u_lane.u_lms.er[*] -> gen_lane[*].u_lane.u_lms.s7_gradient_i[*]

The floor's path started at ``cfg_clk``, with 0.6 ns of uncertainty
between the clocks, crossed the die from the registers at the west edge,
and went through the comparison and multiplexer before the zero test and
the five normalization levels.

Run 20: one select register per lane, the floor normalized in the lane
-----------------------------------------------------------------------

Commits 41db5a0 and 324ee01. Each lane has its own stage-3 select register.
Each noise unit keeps a ``clk`` copy of ``VAR_FLOOR``, normalizes it beside
``v'``, compares the copy with ``v'`` in parallel, and selects divisor and
exponent ahead of division step 6. Synthesis: 41,682 cells, 4,808
registers. Global routing: flow +0.193 ns, 11 tracks of overflow, which
detailed routing cleared with no violation. Routed::

    +0.447  gen_lane[*].u_lane.u_lms.ei[*] -> gen_lane[*].u_lane.u_lms.s7_gradient_r[*]
    +0.478  u_regs.mu_shift[*] -> gen_lane[*].u_lane.s8_state[*]
    +0.565  gen_lane[*].u_lane.s7_count[*] -> ...u_demapper...s8_gap_f[*]
    +0.591  u_store.s3_slot[*] -> gen_lane[*].u_lane.u_equalizer.s4_common[*]

The floor's class no longer appeared within 1 ns of the worst. Sign-off's
timing groups on this layout::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9 setup_slack_ns=0.33264 hold_slack_ns=0.063401 timed_endpoints=30118

Sign-off's five worst setup paths all start at ``hdr_symbols[9]``
(``u_ingress.s1_table_held[1]`` +0.333 ns, ``bin_ready`` +0.345 ns, the
stage-1 data gate +0.351 ns), through the non-zero test and the entry
decision, which must stay in the flag's cycle. Its worst hold is
``scan_in[7]`` to ``u_regs.write_ready`` at the fast corner (+0.063 ns).

==========================================  ============  ============  ============
Figure                                      Run 18        Run 19        Run 20
==========================================  ============  ============  ============
synthesized cells                           41,605        41,723        41,682
registers                                   4,768         4,771         4,808
placed worst slack (ideal clocks)           -0.225 ns     not read      not read
flow's slack at global routing              +0.165 ns     +0.212 ns     +0.193 ns
overflow at global routing (tracks)         5             1             11
routed worst slack, flow's extraction       not routed    +0.276 ns     +0.447 ns
sign-off setup / hold, slow / fast          --            --            +0.333 / +0.063 ns
detailed routing violations                 --            0             0
utilization, routed                         --            43.7%         43.7%
==========================================  ============  ============  ============

The other classes that the plan named as possible misses (every path with
less than 1 ns at 10 ns) kept positive slack at 9 ns without a change, so
no unit was retimed and no stage was added: the latency stays 13 cycles.

Repair on the routed layout
---------------------------

The flow's last layout stage (``flow/eco_repair.tcl``) reads the flow's
extraction back and repairs only figures outside its margins. On run 20's
layout it read setup +0.328 ns and hold +0.076 ns, against sign-off's
+0.333 and +0.063 ns, so the margins are 0.05 ns for setup and 0.03 ns for
hold, and it changed nothing. To see it work, it was run once with margins
of 0.45 and 0.1 ns on the same layout: it resized 37 cells, added 1,288
hold buffers, moved 2 cells, rerouted 2,373 nets, and ended routed with no
violation and no antenna, at setup +0.362 ns and hold +0.128 ns. Its first
form buffered the ports' own nets too (``bin_i[0]``), and its own check of
the ports' nets stopped it; the ports' nets are now kept from repair. That
trial layout was not signed off.

Not done
--------

Hold was not read at placement or global routing, where the flow repairs it
to a margin of 0.1 ns. Runs 18 and 19 were not signed off. The typical
corner was read only by sign-off.

Runs
====

Each run below was made from the checkout of its time with ``make synth
place check-floorplan``, and with ``make cts global-route`` where a later
stage is shown. The RTL was still being written, so a run of a later
checkout says so. Timing is the flow's own reading at the slow and fast
corners with 5% derates and the constraints' uncertainty, on estimated
wires. At placement and after the tree it uses the flow's constraints, in
which ``scan_en`` is free, so that shift paths are timed too. Placed figures
are taken with ideal clocks and before hold repair. Area is that of cells
and macros, and utilization counts both over the core.

===  ==========================  ============  ========  ========  =========  ========  =====  =========
Run  Change                      Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area
===  ==========================  ============  ========  ========  =========  ========  =====  =========
1    first synthesis, two lanes  synthesis     -0.35 e   --        --         --        --     1.961 mm2
2    first full placement        placement     +0.065    0         not read   --        --     42.8%
3    later RTL                   tree          +0.721    0         +0.100     --        --     43.6%
3                                global route  +0.835    0         +0.100     20        --     43.8%
4    later RTL, new grid straps  synthesis     -0.35 e   --        --         --        --     1.916 mm2
4                                placement     -0.431    -26.08    not read   --        --     42.8%
5    test_mode low in the flow   synthesis     +0.12 e   --        --         --        --     1.911 mm2
5                                placement     +0.537    0         not read   --        --     42.9%
5                                global route  +0.857    0         +0.100     39        --     43.9%
6    one lane, for the count     synthesis     +0.09 e   --        --         --        --     1.665 mm2
7    channel mouths blocked      placement     +0.639    0         -0.492     --        --     42.9%
7                                tree          +0.852    0         +0.100     --        --     43.7%
7                                global route  +0.923    0         +0.100     13        --     43.9%
8    macros on the site grid     placement     +0.528    0         -0.522     --        --     42.9%
8                                tree          +0.746    0         +0.100     --        --     43.6%
8                                global route  +0.735    0         +0.100     7         --     43.8%
9    mouth blockages deeper      global route  +0.880    0         +0.100     1         --     --
9                                routed        +0.888 s  0         -0.015 s   --        0 r    43.6%
10   corners blocked, scan port  global route  +0.926    0         +0.100     0         --     43.9%
     buffers
10                               routed        +0.861 s  0         +0.066 s   --        0      43.6%
11   cfg_clk tree delayed to     placement     +0.745    0         -0.514     --        --     42.9%
     meet clk, outline fixed
11                               tree          +0.906    0         +0.100     --        --     43.6%
11                               global route  +0.682    0         +0.100     1         --     43.7%
11                               routed        +0.685 s  0         +0.050 s   --        0      43.4%
12   carrier bits above the      routed        as 11     --        as 11      --        --     43.4%
     lane number only
13   eleventh cfg_clk chain      routed        +0.900 s  0         +0.069 s   --        0 d    43.4%
     stage, fill on the 5 nm
     grid
14   port buffers at their       global route  +0.780    0         +0.100     1         --     --
     pins, views from sign-off,
     ten cfg_clk stages
14                               routed        +0.687 s  0         +0.086 s   --        0 d    43.4%
15   density rules out of the    routed        +0.687 s  0         +0.086 s   --        0      43.4%
     block's sign-off
16   tiles of the fill stage's   routed        +0.687 s  0         +0.086 s   --        0      43.4%
     own on Metal1 to Metal5
17   release 1.2 rebuilt         routed        +0.687 s  0         +0.086 s   --        0      43.4%
17   ECO: the floor on the       routed        +0.034 s  0         +0.068 s   --        0      43.5%
     variance (VAR_FLOOR)
18   release 1.3 folded into     synthesis     +0.21 e   --        --         --        --     1.921 mm2
     the RTL, 9 ns
18                               placement     -0.225    -1.44     not read   --        --     --
18                               global route  +0.165    0         not read   5         --     --
19   header select taken a       synthesis     +0.18 e   --        --         --        --     1.922 mm2
     cycle late
19                               global route  +0.212    0         +0.100     1         --     --
19                               routed        +0.276 x  0         not read   --        0 r    43.7%
20   stage-3 select per lane,    synthesis     +0.15 e   --        --         --        --     1.924 mm2
     floor normalized in the
     lane
20                               global route  +0.193    0         +0.101     11        --     --
20                               routed        +0.333 s  0         +0.063 s   --        0 r    43.7%
21   first ``make signoff`` of   routed        as 20     --        as 20      --        --     43.7%
     the grade: stopped at
     sign-off's power check
22   release 2.0: ``make         routed 9 ns   +0.333 s  0         +0.063 s   --        0      43.7%
     signoff`` of the grade
22                               routed 10 ns  +1.333 s  0         +0.063 s   --        0      43.7%
23   one-lane product, first     synthesis     +0.11 e   --        --         --        --     0.987 mm2
     pass from the working tree
23                               placement     +0.651    0         -0.493     --        --     42.7%
23                               routed        +1.278 s  0         +0.055 s   --        0      43.1%
24   one-lane product from a     synthesis     +0.11 e   --        --         --        --     0.987 mm2
     clean checkout
24                               placement     +0.651    0         -0.493     --        --     42.7%
24                               tree          +1.169    0         +0.100     --        --     43.4%
24                               global route  +1.306    0         +0.100     1         --     43.5%
24                               routed        +1.278 s  0         +0.055 s   --        0      43.1%
25   two-lane block from the     synthesis     +0.22 e   --        --         --        --     1.925 mm2
     parameterized RTL
25                               placement     -0.209    -0.604    -0.466     --        --     43.2%
25                               global route  +0.160    0         +0.100     1         --     --
25                               routed 9 ns   +0.196 s  0         +0.049 s   --        0      43.7%
25                               routed 10 ns  +1.196 s  0         +0.049 s   --        0      43.7%
26   release 2.1: both           routed 9 ns   +0.196 s  0         +0.049 s   --        0      43.7%
     products, tiles aligned to
     each gap
26                               routed 10 ns  +1.196 s  0         +0.049 s   --        0      43.7%
26                               routed,       +1.278 s  0         +0.055 s   --        0      43.1%
                                 one lane
27   trial of release 2.2:       placement     +0.346    0         -0.504     --        --     44.3%
     spares, REVISION, twelve
     cfg_clk stages
27                               placement,    +0.664    0         -0.522     --        --     43.8%
                                 one lane
28   release 2.2 candidate;      routed 9 ns   +0.381 s  0         +0.071 s   --        0      44.9%
     the one-lane views check
     failed
28                               routed,       +1.156 s  0         +0.065 s   --        0      44.4%
                                 one lane
29   release 2.2: spares and     placement     +0.346    0         -0.504     --        --     44.3%
     REVISION in both
     products, cfg_clk chain at
     its pin
29                               tree          +0.295    0         +0.100     --        --     45.1%
29                               global route  +0.413    0         +0.100     2         --     45.2%
29                               routed 9 ns   +0.365 s  0         +0.065 s   --        0      44.9%
29                               routed 10 ns  +1.365 s  0         +0.065 s   --        0      44.9%
29                               placement,    +0.664    0         -0.522     --        --     43.8%
                                 one lane
29                               tree, one     +1.063    0         +0.100     --        --     44.6%
                                 lane
29                               global        +1.138    0         +0.101     1         --     44.7%
                                 route, one
                                 lane
29                               routed,       +1.085 s  0         +0.065 s   --        0      44.3%
                                 one lane
30   trial of release 2.3: the   routed x      +0.401 x  0         +0.043 x   --        0 r    --
     RTL mends, both products    9 ns
30                               routed x,     +1.321 x  0         +0.061 x   --        0 r    --
                                 one lane
30                               routed x,     +0.421 x  0         +0.079 x   --        0 r    --
                                 eleven
                                 cfg_clk
                                 stages
31   release 2.3 candidate;      routed,       +1.260 s  0         +0.049 s   --        0      44.4%
     two-lane clock balance      one lane
     and one-lane Liberty
     check failed
32   stopped by hand, would      --            --        --        --         --        --     --
     repeat run 31
33   trial of the clk port       routed 9 ns   +0.410 s  0         +0.087 s   --        --     --
     buffer, from the working
     tree
33                               routed,       +1.269 s  0         +0.071 s   --        --     --
                                 one lane
34   release 2.3 candidate;      global route  +0.416    0         --         1         --     45.3%
     faults check of the grade
     ended in error
34                               routed 9 ns   +0.410 s  0         +0.087 s   --        0      44.9%
34                               routed,       +1.269 s  0         +0.071 s   --        0      44.5%
                                 one lane
35   release 2.3: idle flush,    global route  +0.416    0         --         1         --     45.3%
     one-lane ends with their
     beat, clk port buffer
35                               routed 9 ns   +0.410 s  0         +0.087 s   --        0      44.9%
35                               routed 10 ns  +1.410 s  0         +0.087 s   --        0      44.9%
35                               global        +1.213    0         --         4         --     44.8%
                                 route, one
                                 lane
35                               routed,       +1.269 s  0         +0.071 s   --        0      44.5%
                                 one lane
36   a test of stage 1's table   function      --        --        --         --        --     --
     reads, no layout
===  ==========================  ============  ========  ========  =========  ========  =====  =========

Figures marked e are synthesis's estimate of the layout, and those marked s
are sign-off's reading of the routed layout with extracted parasitics, at
the worst corner of either mode. From run 18 the core clock is 9 ns; x marks
the layout tool's reading of the routed layout with the flow's extraction
and the functional constraints, and run 20's s figures come from sign-off's
timing groups alone (record *Timing at 9 ns*). Overflow is the number of tracks over the
global router's adjusted capacity, summed over all layers, after repair.
DRC counts marked r are the router's own markers, and the others are the
kit's deck at sign-off; d marks a count with the kit's density rules aside,
which run 13 and run 14 fail on the filled GDS as ``signoff/pending`` listed
until run 15.
Runs 13 and 14 were built by ``make signoff`` from clean checkouts of
commits f272084 and dcc174b. Run 14 is release 1.0 (commit f69f1c2, which
changes no input of the build; ``make signoff`` on it gave run 14's figures
again). Run 15 was built by ``make signoff`` from a clean checkout of
commit e33329f, which changes only the sign-off configuration: its layout is
run 14's, it ends ``SIGNOFF PASS``, and it is release 1.1. Run 16 was built
the same way from commit 59b63dc, which adds the fill stage's tiles, the
density deck's own run and the fill's timing estimate; its routed layout is
run 15's, and it is release 1.2. Run 17 was built the same way from commit
bdb83a7 (record *Release 1.3*): it rebuilt release 1.2, whose figures and
views are those of run 16, and then the ECO of release 1.3 on its routed
database (record *ECO of release 1.3*); the ECO's row is release 1.3. Run
22 was built by ``make signoff`` from a clean checkout of commit e76943c
into an empty build folder; it signed the one routed layout off at 9 ns
under ``hussar_feq_111`` and at 10 ns under ``hussar_feq``, and it is
release 2.0 (record *Release 2.0*). Runs 23 and 24 are the one-lane
product ``hussar_feq_2k`` at 10 ns on its own outline (record *One-lane
product, first full pass*): run 23 was built stage by stage from the
working tree while its RTL, bench and settings were committed, and run 24
by ``make DESIGN=hussar_feq_2k signoff-design`` from a clean checkout of
commit bbe1d88 into an empty build folder, with the same figures at every
stage. Run 25 is the two-lane block built from the parameterized RTL by
``make DESIGN=hussar_feq signoff-design`` from a clean checkout of commit
af4191a (record *Two-lane block, new build*); its sign-off
failed only on the recorded wire length at both levels. Run 26 was built
by ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 0cb04c0 into an empty build folder; it signed off both products at
all three levels, with final DEFs byte for byte those of runs 25 and 24 and
the fill stage's tiles aligned to each gap, and it is release 2.1 (record
*Release 2.1*). Run 27 is the trial of release 2.2's flow from the
working tree: both products placed with the spare cells and revision
pairs, with CI's steps, and the two-lane clock tree built with ten, twelve
and thirteen cfg_clk stages, which set the chain at twelve. Run 28 was
built by ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 779d5a3 into an empty build folder; it signed off both products
at all three levels, but the one-lane product's timing model failed its
check, since the cfg_clk chain stood 540 um from its pin. Run 29 was built
the same way from commit c268abe, which puts the chain at the pin; it
signed off both products at all three levels with every project check
passing, and it is release 2.2 (record *Release 2.2*). The utilization of
runs 27 to 29 counts the spare and revision cells. Hold after the tree and
at global routing is the repair's result against its margin of 0.1 ns. Runs 1
to 3 had TopMetal1 straps of 6.0 um at a 75.6 um pitch, and later runs
straps of 2.2 um at 37.8 um.

In run 8, sign-off's functional constraints give the same placed setup
slack as the flow's (+0.528 ns), and the shift mode's worst slack is
+26.1 ns. The memories' Liberty views are the kit's, at all three corners.

Records
-------

==========================================  =========================================================
Record                                      Decision
==========================================  =========================================================
*Trial synthesis at one and two lanes*      cell counts at both lane counts (runs 1, 5, 6)
*Test mode in the flow's constraints*       ``test_mode`` held low in the flow, ``scan_en`` free
                                            (runs 4, 5)
*Power grid of the floorplan*               macro grid halo of 1 um, TopMetal1 straps of 2.2 um at
                                            a 37.8 um pitch (runs 3, 4)
*Channel mouths*                            soft blockages 40 um deep at the inner channels' mouths
                                            (runs 5, 7)
*Equivalence of the placed netlist*         the job's form, and an RTL fix for reads past an
                                            array's end
*Early sign-off of the placed layout*       port entries that the sign-off configuration needs
*Detailed routing*                          mouth blockages into the channels and over the macros'
                                            corners, port buffers on the scan ports (runs 9, 10)
*Sign-off of the routed layout*             the whole sign-off on run 10 (two open items of the
                                            configuration) and on run 11 (``SIGNOFF PASS``), and
                                            the rebuild of the layout and views (run 11)
*Balance of the two clock trees*            a chain of buffers at the ``cfg_clk`` root, ten in runs
                                            11, 12 and 14, eleven in run 13, and a bound of 0.1 ns
*Density of the unfilled block*             fill left to the chip's fill step; the platform's metal
                                            fill alone falls short (run 11)
*Fill of the block*                         the kit's fill generators in a finishing stage (runs
                                            11, 13, 14); the density rules out of the block's
                                            sign-off (run 15); tiles of the stage's own meet every
                                            window, and the fill's timing estimate (run 16)
*Hand-off views*                            the views take sign-off's parasitics, port buffers at
                                            their pins, TopMetal1 obstructed between the straps;
                                            the LEF, SDC and Liberty checks (runs 11, 13, 14)
*Timing at 9 ns*                            the header select taken a cycle late, a stage-3 select
                                            register per lane, the floor normalized in each lane,
                                            the repair stage on the routed layout (runs 18 to 20)
*Carrier bits in the lane pipelines*        the lane carries only the bits above its number; the
                                            netlist is unchanged (runs 11, 12)
*The two drop estimates*                    the flow's estimate rests on vectorless power and signal
                                            wire resistance; sign-off's inputs reproduce its figure
                                            (run 11)
*Release 1.0*                               run 14 from a clean checkout: summary, views and
                                            checksums, steps, and the repeat on the release
                                            commit
*Release 1.1*                               run 15 from a clean checkout: the density rules out of
                                            the block's sign-off, summary, views compared with
                                            release 1.0's, steps
*Release 1.2*                               run 16 from a clean checkout: the fill's tiles, the
                                            density deck and the fill's timing; summary, views
                                            compared with release 1.1's, steps
*ECO of release 1.3*                        the floor on the variance as an ECO on release 1.2's
                                            routed database (run 17)
*Release 1.3*                               run 17 from a clean checkout: release 1.2 rebuilt and
                                            the ECO, summary, views compared with release 1.2's,
                                            steps
*One-lane product, first full pass*         runs 23 and 24: trial synthesis at one lane, the
                                            floorplan and its reasons, the first placement's worst
                                            paths, the first routed pass with its sign-off lines
*Two-lane block, new build*                 run 25: the two-lane block from the parameterized RTL at
                                            both levels, the footprint against release 2.0's, the
                                            views' SDC check
*Release 2.0*                               run 22 from a clean checkout: the speed grade signed
                                            off at 9 ns and at 10 ns on one database, summary,
                                            views and the footprint against release 1.3's, slack
                                            by class, steps
*Release 2.1*                               run 26 from a clean checkout: both products at all
                                            three levels, views of both, the comparison with
                                            release 2.0 and run 24, steps
*Release 2.2*                               runs 27 to 29: spare cells and the metal revision in
                                            both products, the trial, the cfg_clk chain and its
                                            place, both products at all three levels, the
                                            comparison with release 2.1, the worst paths traced,
                                            views, steps
*Table reads in stage 1*                    run 36: a table write while a masked symbol stalls in
                                            stage 1, its fault, the function and faults checks
==========================================  =========================================================

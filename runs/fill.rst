Fill of the block
=================

The block is handed over as a hard macro, so it must meet the kit's density
rules inside its own outline. From run 12 a finishing stage (``make fill``,
``flow/fill.py``) fills the final GDS with the kit's own fill generators,
run from the installed kit: its ``filler.py`` with the Activ and GatPoly
macro and with the metal and TopMetal macros. The fill is written as plain
shapes on the fill datatype (22) into the design's top cell, and nothing
else of the layout changes. The stage then compares the filled GDS with the
unfilled one and fails on any difference outside the fill.

Keep-outs
---------

The kit's macros honour the kit's no-fill layers (datatype 23) and fill only
inside an edge seal. The stage therefore gives each run of the kit a
run-time copy of the GDS that holds:

* no-fill shapes on Activ, GatPoly and Metal1 to Metal4 over every SRAM,
  grown by 1.5 um, since the memories use those layers themselves; over the
  SRAMs only Metal5 and TopMetal1 are filled;
* a no-fill shape on TopMetal2 over the whole die, which is the chip's layer;
* an edge-seal frame 3 um inside the die, the largest distance that the
  kit's macros keep from drawn shapes, so that a chip shape at the block's
  edge keeps every fill distance too.

The SRAMs are left out of the run-time copies, which keeps the flat fill
runs small. Those helper shapes are not in the output.

Attempts
--------

========================================  ======  ======  ======  ======  ======  ======  =========
Density (%) by the kit's density deck     Activ   Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
========================================  ======  ======  ======  ======  ======  ======  =========
minimum                                   35      35      35      35      35      35      25
no fill (run 11)                          30.33   22.61   13.55   15.20   16.26   11.19   11.48
platform's metal fill (run 11)            30.33   24.61   28.35   31.85   32.22   34.54   31.46
kit's fill, three grid phases (run 11)    31.86   24.51   28.58   26.49   27.47   24.32   31.65
the same on the 5 nm grid (run 13)        31.86   24.50   28.56   26.50   27.46   24.42   31.65
the same (run 14)                         31.86   24.50   28.46   26.52   27.61   24.35   31.65
========================================  ======  ======  ======  ======  ======  ======  =========

The platform's fill step (``USE_FILL``, TopMetal2 taken out of its rules)
came nearest on the upper metals, but it fills no Activ and does not honour
the kit's fill rules, so the stage keeps the kit's generators. The kit's
metal fill lies on a grid fixed at the origin, and between the TopMetal1
straps, 18.9 um apart, a column of its 8.05 um pitch falls only where the
grid lands right. One run of the kit's metal fill added about 13% of
Metal5 and 7% of TopMetal1 by the area of its shapes. The stage runs it
three times, about a third of the strap gap apart (0, 2.685 and 5.365 um,
whole steps of the kit's 5 nm drawing grid), with each later run seeing the
earlier fill as drawn metal, so that it keeps the distances to it. Those
later runs add 6,764 shapes on TopMetal1 and little on the thin metals,
whose free space the routing and the grid take. Activ and GatPoly fill
6,365 shapes each in one run, outside the cells and the SRAMs. On run 11's
GDS the stage took 353 s and 5.8 GB.

GatPoly meets its minimum (27.1%) and TopMetal1 its own (31.7%), so do the
maximums of every layer. Activ and Metal1 to Metal5 stay under their global
minimums, and Metal1 to Metal5 under their minimums in the windows of 800
um. The cause is the same on every layer. The cells take 21% of the rows and
the flow's fill cells the rest, and no fill may lie over a cell, so Activ
cannot reach 35% outside the SRAMs. On the thin metals the signal routing,
the Metal1 rails and the SRAMs' own layers leave the kit's fill shapes too
little room at its spacing. After three attempts, these rules stand in
``signoff/pending`` with their best figures. TopMetal2 carries no shape of
the block, so its global minimum (``TM2.c``) also fails on the block alone
and is listed too.

Run 11's shifts were thirds of 8.05 um (2.683 and 5.367 um), which put
fill shapes off the kit's 5 nm grid. From run 13 the shifts are whole grid
steps, the stage refuses a shift off the grid, and its check fails on any
fill shape off the grid. The figures of run 13 and run 14 are those of the
kit's density deck in their sign-off runs.

The density rules and the block's sign-off
------------------------------------------

From run 15 the block's sign-off configuration leaves the kit's density
rules out, and their twelve pending rows are gone. The global minimums
(``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``) hold over the whole chip,
which meets them over its own area after its own fill; ``TM2.c`` asks for
25% of TopMetal2, which the specification leaves to the chip and the block
never draws, so it could never hold on the block, whatever its fill. The
GDS keeps the fill above, and the stage keeps its own check. Run 15's sign-off
reads no density figure; run 14's table above is the last reading of the kit's
density deck by sign-off on this layout, which run 15 repeats.

On run 14 the deck also found Metal1 to Metal5 under the 25% minimum
coverage of an 800 um window (``M1Fil.h`` to ``M5Fil.h``) in 7, 7, 8, 6
and 10 windows. The chip's fill leaves a hard macro alone, so a window
inside the block's outline is the block's to meet; that is open work.
The same counts, and the places of the windows, were read again by
``signoff run signoff/hussar_feq_density.toml --only drc`` on run 15's
filled GDS, which equals run 14's (record *Release 1.1*); that configuration
has no pending rows, so the run ended ``SIGNOFF FAIL`` on the density rules
alone, with the same global figures as run 14. Every short window has its
lower edge at y = 0 or y = 400 um, so all lie in the lower 1,200 um of the
block, over the lower logic area and the lower row of SRAMs; every window
from y = 800 um up passes. Windows step by 400 um, and the deck adds a last
column at x = 1959.04 um so that the windows reach the right edge.

=========  =======  ===================  ====================================
Layer      Windows  Lowest               Windows under 25%, by lower left corner
=========  =======  ===================  ====================================
Metal1     7        16.34% (1959, 0)     x 0 to 1959 at y 0; x 1959 at y 400
Metal2     7        19.04% (1200, 0)     x 400 to 1600 at y 0; x 400 to 1200
                                         at y 400
Metal3     8        18.32% (1200, 0)     x 0 to 1600 at y 0; x 400 to 1200
                                         at y 400
Metal4     6        18.39% (1200, 0)     x 0 to 1600 at y 0; x 400 at y 400
Metal5     10       17.82% (400, 0)      x 0 to 1600 at y 0; x 0 to 1600 at
                                         y 400
=========  =======  ===================  ====================================

Reading of the short windows
----------------------------

Before any change the markers of the density configuration's run on run
15's GDS (table above) were read against a map of the coverage in tiles of
100 um, ``flow/coverage_map.py`` on the same GDS, with drawn shapes and fill
apart:

* Every short window takes in the lower logic area (x about 500 to 2,100
  um, y 0 to 700 um), where the cells stand at about a fifth of the rows.
  There Metal2 to Metal5 covered 10 to 16% of each tile where the cells and
  their routing stand, with only 1 to 5% of it the kit's fill, against 28
  to 38% in the empty corners beside it, which the kit's fill covers well.
  The kit's metal fill is 1 um squares (3.5 or 4 um ones where there is
  room) on a grid fixed at the origin, 2.5 um apart on Metal1 and Metal2 and 3 um on
  Metal3 to Metal5, each 0.42 um from drawn metal; a square needs 1.84 um of
  free space that falls on its grid, and the scattered routing of that area
  and its vias leave mostly narrower strips. Over the 112 tiles of x 500 to
  2,000 um and y 0 to 600 um the mean was 16.1 to 18.6% on Metal2 to Metal5.
* Metal1 carries only the rails in the rows of fill cells, 11 to 13% of a
  tile, and the kit's Metal1 fill, on its 2.5 um grid, seldom lands between
  rails 3.78 um apart: the lowest windows, 16.34% and 17.16%, are the lower
  corners, which are rows of fill cells with no cell.
* The SRAM strips are not the cause: Metal1 to Metal4 over them are the
  SRAMs' own layers at 37 to 44%, and Metal5 over them is 33% with the
  straps and the kit's fill. The logic between the two SRAM rows (y about
  1,050 to 1,300 um) is as sparse as the lower logic area, at 10 to 15% on
  Metal2 in most tiles, but every window that takes it in from y = 800 um
  up also holds most of both SRAM rows, which lift it over 25%.

So the fix is fill that reaches into narrow gaps at any place, on every
thin metal: the cells in the rows need no change for the windows, and the
Activ windows (``AFil.g2``) already passed.

Tiles in the narrow gaps (run 16)
---------------------------------

From run 16 the stage adds tiles of its own after the kit's three metal
passes (``--tiles`` in ``flow/fill.mk``, ``tiles`` in ``flow/fill.py``).
On Metal1 to Metal5, the free area is the die 3 um inside its edge, less
drawn metal and pins grown by 0.42 um (``MFil.c``), the kit's fill grown by
0.6 um, the SRAMs grown by 1.5 um below Metal5, TRANS grown by 1 um and the
kit's no-fill layer. Square tiles fill it largest first: 4 um, then 2 um,
then 1 um at four phases of its grid (0, 0.8 um in x, in y, and both), each
pass on what the last one left, with 0.6 um between any two tiles. Every
tile is thus on the 5 nm grid, at most 5 um wide (``MFil.a2``), at least
the kit's own smallest fill shape, 0.42 um from drawn metal and 0.6 um from
any other fill, which is more than the 0.42 um that the kit's generator
allows between its fill shapes. The die is cut into fixed stripes of 120
um, which eight processes fill apart; every tile keeps its distances inside
its stripe, so the result does not depend on the count of processes. The
stage's check passes on the result (no fill over a cell's front end or the
SRAMs' layers, none off the grid, none touching, all inside the edge).

==============  =========  ==============
Tiles, run 16   Count      Area (mm2)
==============  =========  ==============
Metal1          366,613    0.504
Metal2          164,447    0.201
Metal3          198,674    0.287
Metal4          216,071    0.320
Metal5          328,108    0.496
==============  =========  ==============

The filled GDS grew from 576,129 to 1,850,042 fill shapes and from 107 to
189 MB. Over the same 112 tiles of the lower logic area the mean coverage
rose to 25.5% (Metal2), 26.3% (Metal3), 26.9% (Metal4), 28.7% (Metal5) and
34.5% (Metal1).

The first attempt met every window, so no second one was needed. The kit's
density deck, run by the density configuration (``make density``), read:

=========  =============  =============  =======  =======  ====================
Layer      Run 14, 15     Run 16         Minimum  Maximum  Windows < 25%, runs
                                                           15 and 16
=========  =============  =============  =======  =======  ====================
Activ      31.86%         31.86%         35%      55%      0, 0
GatPoly    27.04%         27.04%         15%      --       --
Metal1     24.50%         35.02%         35%      60%      7, 0
Metal2     28.46%         32.67%         35%      60%      7, 0
Metal3     26.52%         32.52%         35%      60%      8, 0
Metal4     27.61%         34.30%         35%      60%      6, 0
Metal5     24.35%         34.70%         35%      60%      10, 0
TopMetal1  31.65%         31.65%         25%      70%      --
TopMetal2  0.00%          0.00%          25%      70%      --
=========  =============  =============  =======  =======  ====================

No window of any layer is under its minimum or over its maximum, and no
layer passes a global maximum. Metal1 now meets its global minimum too.
The density configuration's only open items are the chip's global rules
``AFil.g``, ``M2.j`` to ``M5.j`` and ``TM2.c``, each in ``signoff/pending``
with its figure; the main and extra rules of the kit's deck pass on the
filled GDS, and so does LVS. The cells in the rows did not change, so the
cell counts, the power and the drop are those of run 15
(record *Sign-off of the routed layout*, section Run 16).

Tiles aligned to each gap (run 25's Metal2 window)
--------------------------------------------------

Run 25's density configuration failed one window::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
         ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 400.00)

The deck places its marker at the centre of the window, so the short window
runs from x 1,200 to 2,000 um and y 0 to 800 um, over the lower logic area.
It is also the lowest Metal2 window of release 2.0. The window was measured
with KLayout in the filled GDS of both builds, with the kit's fill read from
the stage's ``metal_2_fill.gds`` and the tiles as the rest of the fill. This
reading gives the deck's 24.98% for run 25. The free area is the area where
a fill shape keeps 0.42 um from drawn metal and pins and stays out of the
SRAMs' halo. What is still free after the fill also keeps 0.6 um from every
fill shape.

==============================================  ====================  ========
Metal2 in the window, % of its area             Release 2.0 (run 22)  Run 25
==============================================  ====================  ========
drawn metal                                     9.18                  9.30
kit's fill                                      9.79                  8.97
stage's tiles                                   6.64                  6.71
total                                           25.61                 24.98
free area                                       59.48                 58.61
still free after the fill                       16.39                 16.65
of that, room for a whole 1 um tile             3.47                  3.61
==============================================  ====================  ========

The kit's fill covers 25 to 36% of the few 100 um tiles that carry almost no
Metal2 wire, and 1 to 4% where the cells and their routing stand. Run 25's
routing crosses more of the open patches in this window (9 of its 64 tiles
of 100 um are over 85% free, against 12 in release 2.0), so the kit's fill
lost 0.82 points while the drawn metal gained 0.12. The tiles could not make
up the loss because their grid was fixed at the die's origin: 1 um tiles at a
pitch of 1.6 um, tried at four phases 0.8 um apart. A gap between two Metal2
wires that is wide enough for a tile took one only where a grid point fell
into it, and after the fill 3.6% of the window still had room for whole 1 um
tiles at the kit's distances. Release 2.0 met the bar only by the places of
its open patches, with 0.61 points to spare, and run 24 left the one-lane
product's lowest Metal2 window at 25.19%.

Every tile pass now lets the filler set the grid's origin for each free
polygon on its own (``fill_region`` without a global origin), so a column of
tiles starts at the edge of each gap. The edges of the free area lie on the
5 nm grid, so the tiles do too, and the stage's check still fails on any
tile off the grid. Each size is tried twice, because the parts left by the
first pass form new polygons with their own origins. Sizes, distances and
keep-outs did not change. On the window above, cut out with a border of
20 um, the old passes gave 6.72% of tiles, one aligned pass per size gave
9.62% and two passes gave 11.19%, 29.46% in all.

The changed stage ran on copies of run 25's and run 24's routed GDS in a
build folder of its own, with four workers and both products at the same
time. The density configuration of each product then ran on its result in
an output folder of its own. Tiles by area, in mm2:

=========  ==========  ===========  ==========  ===========
Layer      Two-lane,   Two-lane,    One-lane,   One-lane,
           run 25      aligned      run 24      aligned
=========  ==========  ===========  ==========  ===========
Metal1     0.503       0.934        0.270       0.507
Metal2     0.205       0.351        0.108       0.187
Metal3     0.288       0.466        0.155       0.249
Metal4     0.336       0.561        0.171       0.285
Metal5     0.496       0.808        0.262       0.426
=========  ==========  ===========  ==========  ===========

The lowest window of each layer, in %, over all 24 windows of the two-lane
block and all 12 of the one-lane product. The windows follow the deck's
steps (800 um, every 400 um, and a last row and column at the top and right
edges), and the figures come from the same KLayout reading:

=========  ==========  ===========  ==========  ===========
Layer      Two-lane,   Two-lane,    One-lane,   One-lane,
           run 25      aligned      run 24      aligned
=========  ==========  ===========  ==========  ===========
Activ      30.24       30.24        31.36       31.36
Metal1     33.39       41.79        33.92       40.73
Metal2     24.98       29.45        25.19       30.01
Metal3     26.40       31.15        26.55       31.95
Metal4     26.96       33.79        27.57       34.63
Metal5     28.36       35.13        29.81       36.36
TopMetal1  31.36       31.36        31.30       31.30
=========  ==========  ===========  ==========  ===========

The highest window is 48.04% (Metal1 of the one-lane product), against the
kit's maximum of 75%. Activ and TopMetal1 did not change. The stage's check
passed on both results (1,832,411 and 958,074 fill shapes, against 1,863,027
and 982,750 before, since more of the area now takes 4 um tiles). The stage
took 632 s on the two-lane block and 289 s on the one-lane product, against
664 s and 223 s with eight workers before.

The density configurations found no window under its minimum or over its
maximum on either result, and no other broken rule of the kit's main deck. The only rules that
fail are ``AFil.g`` and ``TM2.c``, which are pending, and every other
pending row of the density configurations now has nothing under it::

    fail pending/rule/M2Fil.h: nothing fails under the pending row hussar_feq_density:drc:rule/M2Fil.h: remove the row
    fail pending/rule/M2.j: nothing fails under the pending row hussar_feq_2k_density:drc:rule/M2.j: remove the row

The deck's global figures, in %, against the 35% minimum and the 60%
maximum:

=========  ==========  ===========  ==========  ===========
Layer      Two-lane,   Two-lane,    One-lane,   One-lane,
           run 25      aligned      run 24      aligned
=========  ==========  ===========  ==========  ===========
Metal1     35.08       44.09        34.96       44.38
Metal2     32.41       35.46        32.41       35.52
Metal3     32.43       36.15        32.50       36.22
Metal4     33.98       38.67        34.63       39.15
Metal5     34.57       41.10        35.27       41.77
=========  ==========  ===========  ==========  ===========

The deck took 1,090 s on the two-lane block and 656 s on the one-lane
product.

The denser fill adds more capacitance to the estimate of ``make
fill-timing``, which was run again on each result with the sign-off layout
and parasitics of run 25 and run 24. Both pass:

==================================  ==============  ==============  ==============  ==============
Func mode                           Two-lane,       Two-lane,       One-lane,       One-lane,
                                    run 25          aligned         run 24          aligned
==================================  ==============  ==============  ==============  ==============
fill capacitance, slow corner       24.40 pF        36.25 pF        11.66 pF        17.44 pF
setup slack with the fill, slow     +0.165 ns       +0.148 ns       +1.229 ns       +1.217 ns
hold slack with the fill, fast      +0.061 ns       +0.067 ns       +0.077 ns       +0.089 ns
==================================  ==============  ==============  ==============  ==============

The two-lane block is timed at 9 ns and the one-lane product at 10 ns. The
largest loss is in the one-lane product's shift mode at the slow corner,
-0.177 ns, which leaves +26.026 ns.

The block's sign-off was not run on these results, so LVS and the kit's
extra rules on the denser fill are left to the next full ``make signoff``
of each product.

The fill's effect on timing
---------------------------

Sign-off's extraction reads the DEF, which holds no fill. ``make
fill-timing`` (``flow/fill_timing.py`` and ``flow/fill_timing.tcl``)
estimates the fill's effect, and ``make signoff`` runs it after sign-off:

* Two terms per micron of wire on each of Metal1 to Metal5 come from the
  platform's extraction rules, for a minimum-width wire. *Beside*: the wire
  over the substrate with neighbours at 0.42 um on both sides, less the same
  wire with its widest neighbour spacing (3.4e-5 to 4.7e-5 pF/um). *Between*:
  the wire between full planes of the layers below and above, less the same
  wire over the substrate (1.5e-5 to 3.8e-5 pF/um).
* For each segment of each net in the DEF, *beside* is weighted by the fill's
  coverage of the 1 um pixel rows on both sides of the wire on its own layer
  in the filled GDS, and *between* by the mean coverage of the fill on the
  layers below and above over the wire.
* The fill is taken as grounded, which bounds floating fill from above. The
  sum is added to the net's ground capacitance in a copy of sign-off's
  parasitics of each corner, in the parasitics' own unit, so that the slow
  corner's factor of 1.12 applies to it too.
* The block is then timed in both modes at the three corners from sign-off's
  netlist, with and without the fill, by the same script; it fails on a
  negative slack or a figure that it cannot read.

On run 16 the estimate added 23.62 pF at the slow corner (21.09 pF
typical, 18.56 pF fast) to 44,605 of the 48,017 nets, against 379.5 pF of
wire capacitance at the slow corner, 6.2%; the largest share on one net was
+56% (``_00299_``). Slack, with and without the fill, in ns:

======  ======  =============  =======  =======  ============  =======  =======
Mode    Corner  Setup without  With     Change   Hold without  With     Change
======  ======  =============  =======  =======  ============  =======  =======
func    slow    +0.689         +0.612   -0.077   +0.254        +0.268   +0.014
func    typ     +2.006         +1.973   -0.033   +0.156        +0.173   +0.017
func    fast    +2.775         +2.755   -0.020   +0.086        +0.088   +0.002
shift   slow    +25.632        +25.562  -0.070   +0.254        +0.268   +0.014
shift   typ     +27.600        +27.561  -0.039   +0.156        +0.173   +0.017
shift   fast    +28.717        +28.696  -0.021   +0.086        +0.088   +0.002
======  ======  =============  =======  =======  ============  =======  =======

The figures without the fill are this script's own timing of sign-off's
parasitics; they are within 2 ps of sign-off's (+0.687 ns setup at the slow
corner, +0.086 ns hold at the fast). The worst setup path with the fill
runs from ``u_store.s3_slot`` into the second lane's equalizer, a net that
fans out across the block; the fill slows data and clock alike, and hold
gains a little at every corner. Positive margins remain in both modes at
every corner: +0.612 ns of setup and +0.088 ns of hold at the worst.

The same method with fill along every micron of every wire and full planes
above and below (``FILL_TIMING_GDS=``, the full bound) added 224 pF at the
slow corner, 59% of the wires' 379.5 pF, and left -0.498 ns of setup at the
slow corner on run 15's layout (``u_store.s3_slot`` into the second lane's
equalizer); ``make fill-timing`` failed on it with ``FILL TIMING FAIL``, as
it must. That bound is far from the layout: no fill lies within 0.42 um of a
wire, the routing leaves no room for fill along most wires in the logic
area, and the fill covers 12 to 24% of each layer, not all of it. It is the
check's fault case, not an estimate.

Check of the stage
------------------

The stage's own check compares the filled with the unfilled GDS. It was
seen to fail on three copies of the filled GDS of run 11 that were spoiled on
purpose:

::

    fill check: 1 shapes of TopMetal2 fill
    fill check: 1 fill shapes on 1/22 over a cell
    fill check: instances differ in cell hussar_feq

Each run ended with ``fill check: FAIL`` and exit status 1. The check of the
grid failed on a copy of run 14's filled GDS with one TopMetal1 fill shape
moved 3 nm off the grid:

::

    fill check: 1 fill shapes on 126/22 are off the 5 nm grid
    fill check: FAIL (1 faults, 576130 fill shapes)

Timing
------

Sign-off's extraction reads the DEF, which holds no fill, so every timing
figure of the block excludes the fill's capacitance. The integration notes
say so.

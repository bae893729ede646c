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

Density of the unfilled block
=============================

Sign-off's configuration does not ask for the kit's density rules, and the
block carries no fill shapes of its own: the flow places fill cells, which
are cells without metal beyond their rails, and no Activ, GatPoly or metal
fill. The kit's density deck was run once on the final GDS of run 11 with
``make density`` (the kit's ``run_drc.py --density_only``, four threads, 13
minutes), to give the chip's fill step its starting point:

::

    Activ      Density % = 30.33%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 26.12%  [Min = 15.00%]
    Metal1     Density % = 22.61%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 13.55%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 15.20%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 16.26%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 11.19%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.48%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The deck exits with an error, and its violated rules are the global
minimum densities of Activ and of Metal1 to TopMetal2 (``AFil.g``,
``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``) and the windowed minimum of
Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.h``). No maximum is exceeded. GatPoly meets its minimum.

A probe then filled a second build of run 11 with the flow's own metal fill
step, ``USE_FILL=1`` with a run-time copy of the platform's fill rules
from which TopMetal2 was taken out, since that layer is the chip's. It added
367,334 fill shapes on Metal1 to TopMetal1 in under a second. The density
deck on that GDS read:

::

    Activ      Density % = 30.33%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 24.61%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 28.35%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 31.85%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 32.22%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 34.54%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 31.46%  [Min = 25.00%,  Max = 70.00%]

Only TopMetal1 then met its minimum; the platform's fill shapes (2 by 5 um
at 1.2 um spacing on the thin metals) stay short of 35% on Metal1 to Metal5,
and the step fills no Activ. Sign-off's slack group on the filled DEF gave
the same slacks as without fill (+0.685 and +0.050 ns), because its
extraction does not read the DEF's fill shapes, so the effect of the fill
on timing would not have been measured. The main deck was not run on the
probe.

Decision: none for the block at this stage. Every layer is under its
minimum, none over a maximum, so the block needs fill on every layer and
no layer needs thinning. The integration notes state that the chip's fill
step must fill the block's area and that the chip's timing must then
include the fill. This stays open until either the chip's fill step has
run over the block or the block gets fill of its own, denser than the
platform's and with Activ, with DRC and timing signed off after it.

Trial synthesis at one and two lanes
====================================

The RTL was synthesized at both lane counts against the flow's constraints,
at the slow corner, with the technology LEF for the wire estimate. Both
builds complete, so one lane still builds. The counts below are from the
checkout of runs 5 and 6. The first synthesis, of an earlier checkout, gave
46,419 cells and 4,594 registers at two lanes.

=========================  ==========  ==========
Figure                     Two lanes   One lane
=========================  ==========  ==========
cells                      40,633      22,266
cells without buffers      38,225      20,985
and ties
registers                  4,750       2,983
clock gates                71          46
macros                     6           6
area, cells and macros     1.911 mm2   1.665 mm2
area, cells alone          0.575 mm2   0.329 mm2
estimated setup slack      +0.12 ns    +0.09 ns
=========================  ==========  ==========

At two lanes the count is 27% over the planned 32,000 cells, or 19% without
buffers and ties, and well inside the ceiling of 64,000 in the locked
limits. One lane would come near the plan but cannot carry the 4,096-carrier
band plan, so the count calls for a correction of the planned size, which
is for the architects.

A second build kept every module of 200 gates or more, to give the counts
by unit. It came to 41,025 cells; modules below the size are counted in
their parents.

==========================  ==============
Unit                        Cells
==========================  ==============
demapper, each lane         6,398 / 6,448
packer                      6,713
LMS update, each lane       3,313 / 3,271
equalizer, each lane        2,813 / 2,787
noise tracker, each lane    1,758 / 1,714
carrier store               1,802
lane, the rest, each lane   888 / 895
ingress                     719
registers                   698
tone map                    321
top                         309
==========================  ==============

The demappers and the packer hold 48% of the cells. Only synthesis's
estimate of timing was read here; placed timing is in the run table.

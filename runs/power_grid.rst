Power grid of the floorplan
===========================

The grid has Metal1 rails, TopMetal1 straps north to south as the block's
supply pins, and a grid on each memory whose Metal5 straps cross the
memory's upright Metal4 pins and reach the TopMetal1 straps.

Memory grids
------------

The memory grids first took the instances' own halo of 20 um. The core
grid then stopped 20 um short of every memory, the Metal5 straps reached no
TopMetal1 strap, and the grid generator left the memory grids empty and
failed. With a grid halo of 1 um the core straps run up to the memories,
and the grid check finds every shape of VDD and VSS connected. The rows
beside the placement halo also kept their vias, which a 20 um grid halo had
cut off in the lane channel.

TopMetal1 straps
----------------

The first straps were 6.0 um wide at a pitch of 75.6 um, so each rail was
fed every 75.6 um. On the checkout of run 3, the flow's static analysis
after global routing, fed over all TopMetal1 pins, read 3.63% on VDD and
4.68% on VSS, in a cluster of cells in the lane channel at about
(1,700, 1,215) um where the rails run longest between feeds. Narrow straps
at half the pitch feed each rail twice as often and cover fewer Metal2 and
Metal4 tracks with via stacks. The table compares both grids on the
checkout of run 7, with everything else alike. The power is a vectorless
estimate at the slow corner with an input activity of 0.1: 145 mW in all,
40 mW of it in the memories.

==========================  ==================  ==================
Figure                      6.0 um at 75.6 um   2.2 um at 37.8 um
==========================  ==================  ==================
worst drop on VDD           11.3 mV, 1.05%      5.6 mV, 0.52%
worst drop on VSS           13.6 mV, 1.25%      5.4 mV, 0.50%
global route overflow       29 tracks           13 tracks
setup WNS at global route   +0.887 ns           +0.923 ns
==========================  ==================  ==================

These figures are estimates. Sign-off feeds the grid only where the chip's
TopMetal2 straps will cross the pins, with the workload's activity, and has
not been run on this layout. The drop along a strap between such crossings
is small: a 2.2 um strap carries about 2.3 mA, and with crossings 100 um
apart it drops well under 1 mV. The limit is 3% per rail.

Channel mouths
==============

In run 5, global routing left its overflow where the vertical channels
between the memories of the second row open into the lane channel. The
crowded edges lay at the north-east corner of bank 2, at about (980 to
1,015, 1,050 to 1,073) um, and at the west edge of bank 3, at about (1,771
to 1,786, 1,065 to 1,138) um. The nets there were the lanes' equalized
symbols, write-back words and clock branches, which turn from the channels
into the lane channel. Global placement had filled those corners with
cells.

Each inner channel of both rows now has a soft blockage at its mouth on the
side of the lane channel, across the channel between the halos and 40 um
deep. Global placement keeps out of it, and legalization and repair may
still use it.

=============================  ==============  ==============
Figure                         Run 5           Run 7
=============================  ==============  ==============
overflow, tracks               39              13
edges over capacity            29              10
worst edge, horizontal         3               1
worst edge, vertical           4               3
tightest area, share that      91%             92%
detailed routing can fill
setup WNS at global route      +0.857 ns       +0.923 ns
wire length                    --              3.34 m
=============================  ==============  ==============

All remaining edges over the adjusted capacity still have free tracks, so
detailed routing is expected to clear them. It has not been run.

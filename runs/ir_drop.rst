The two drop estimates
======================

The routed layout of run 11 has two static IR-drop figures. The flow's final
report, fed at every TopMetal1 strap, reads 11.3 mV on VDD and 9.7 mV on VSS.
Sign-off, fed only where the chip's TopMetal2 straps will cross those straps
(every 200 um per net, as ``signoff/hussar_feq.power.toml`` lists them),
reads 0.508 mV and 0.657 mV. The figures differ by 22 times on VDD and 15
times on VSS, and the one with fewer feed points is the lower one.

From the final report's log::

    Net              : VDD
    Total power      : 1.42e-01 W
    Worstcase IR drop: 1.13e-02 V
    Percentage drop  : 0.94 %
    Net              : VSS
    Worstcase IR drop: 9.70e-03 V
    Percentage drop  : 0.81 %

From the IR check in sign-off's report::

    drop/VDD  0.042333 % (at most 3), 0.508 mV at _65420_ (1610.88, 800.866)
    drop/VSS  0.05475 % (at most 3), 0.657 mV at _66996_ (1744.88, 993.806)
    static, with ideal supplies: VDD at the 648 points of power.sources;
    VSS at the 576 points of power.sources

Runs
----

The ``ir-compare`` target runs ``flow/ir_compare.tcl`` in the router on
``6_final.odb`` of run 11, with its SDC and SPEF, and solves both nets six
times. Each run changes one input against another run:

* Power is either the flow's vectorless estimate at the slow corner, with
  the Liberty of the slow and fast corners read as the flow reads them, or
  the workload's power of every instance from sign-off's power table (the
  run test=workload,seed=1 at the typical corner, 238,830 instances).
* Feed is either every TopMetal1 pin of the block, as in the final report,
  or one source at each point of the feed-point file, as wide as the strap
  under it.
* Layer resistance is either what the database holds or what the kit's
  technology LEF gives.

Every percentage is of 1.2 V, as in both reports. Run 1 gives the final
report's figures to the last digit. The last two rows are sign-off's report
and a check in OpenROAD 26Q2, which read ``6_final.def`` with the kit's LEFs
and took the same power table and the same source files as run 5, without
Liberty.

====  ==========  ===========  ==========  =====  ================  ================
Run   Power       Feed         Resistance  mW     VDD               VSS
====  ==========  ===========  ==========  =====  ================  ================
1     vectorless  all pins     database    141.6  11.293 mV 0.941%  9.702 mV 0.809%
2     vectorless  feed points  database    141.6  12.045 mV 1.004%  10.893 mV 0.908%
6     vectorless  feed points  kit         141.6  9.101 mV 0.758%   9.861 mV 0.822%
3     workload    all pins     database    84.4   1.964 mV 0.164%   2.215 mV 0.185%
4     workload    feed points  database    84.4   2.053 mV 0.171%   2.215 mV 0.185%
5     workload    feed points  kit         84.4   0.744 mV 0.062%   0.805 mV 0.067%
--    OpenROAD    feed points  kit         84.4   0.510 mV 0.043%   0.658 mV 0.055%
--    sign-off    feed points  kit         84.4   0.508 mV 0.042%   0.657 mV 0.055%
====  ==========  ===========  ==========  =====  ================  ================

The worst node of each run, in um:

======  ===============================================  ==================================================
Run     VDD                                              VSS
======  ===============================================  ==================================================
1       ``_62143_`` (1799.8, 1285.5)                     lane 1 LMS, ``s7_gradient_i[11]`` (1821.1, 1274.2)
2       lane 0 LMS, ``s7_gradient_r[9]`` (785.2, 575.1)  lane 1 LMS, ``s7_gradient_i[11]`` (1821.1, 1274.2)
6       ``_62136_`` (1776.9, 1284.8)                     ``_62135_`` (1783.7, 1281.7)
3 to 5  ``_70034_`` (1003.3, 968.0)                      ``clkbuf_11_3_0_clk`` (1145.7, 948.5)
--      OpenROAD: a fill cell at (1612.8, 801.4)         OpenROAD: ``_67024_`` (1749.2, 993.8)
--      sign-off: ``_65420_`` (1610.9, 800.9)            sign-off: ``_66996_`` (1744.9, 993.8)
======  ===============================================  ==================================================

No run puts its worst node at a memory. The 1024x64 banks draw 8.36 to 8.37
mW each in the workload (7.0 mA at 1.2 V) and table 0 draws 0.31 mW, and the
worst drop at any memory's supply pins is 0.19 mV (run 2).

Cause
-----

The feed points are not the cause. Feeding only at the chip's straps raises
the drop, as it should, by 7% on VDD and 12% on VSS with vectorless power and
by at most 5% with the workload. The straps lose little between feeds 200 um
apart. Most of the drop lies in the Metal1 rails and in the via stacks that
join them to the straps.

Most of the difference is in the power. The vectorless estimate puts 72.9
mW into combinational cells, where the workload puts 15.0 mW. The worst
nodes of runs 1 and 2 lie among the registers of the LMS updates of both
lanes. With the workload the total falls by 1.7 times but the drop by
5.9 times on VDD and 4.9 times on VSS (run 2 to run 4), and the worst nodes
move beside strong clock buffers.

Much of the rest is the rails' own model. The platform's ``setRC.tcl`` sets each
layer's resistance for signal wires, from a correlation on other designs.
The flow sources it at every stage, so the database holds its values, and
the grid analysis takes them. Metal1 then has 1.367 ohm per square, ten
times the kit's 0.135, and a cut of Via1 to Via4 has 2 ohm against the
kit's 20. Sign-off sets the kit's values. Since the Metal1 rails carry the
cells' current to the via stacks, the rails set most of the drop, and the
kit's values lower it by 2.8 times with the workload (run 4 to run 5). With
vectorless power they lower it by 1.3 times on VDD and 1.1 times on VSS
(run 2 to run 6).

====================  ==========  ==========  =========
Layer                 Database    Kit         Unit
====================  ==========  ==========  =========
Metal1                1.3673      0.135       ohm/sq
Metal2                0.5070      0.103       ohm/sq
Metal3                0.3087      0.103       ohm/sq
Metal4                0.1263      0.103       ohm/sq
Metal5                0.1368      0.103       ohm/sq
TopMetal1             0.021       0.021       ohm/sq
Via1 to Via4          2.0         20          ohm/cut
TopVia1               0.4         4.0         ohm/cut
====================  ==========  ==========  =========

With all of sign-off's inputs (run 5) the router still reads 1.46 times
sign-off's figure on VDD and 1.23 times on VSS, at other nodes. OpenROAD,
with the same inputs, comes within 0.4% of sign-off and finds its worst
nodes. Its network of VDD has 364,980 resistors, as in sign-off's log, and
the router's has 130,509. The router's worst nodes lie beside
``clkbuf_leaf_3_clk`` (41.8 uW) and ``clkbuf_11_3_0_clk`` (8.7 uW), where
sign-off reads 0.471 mV and 0.445 mV.

In run 11 the factors multiply to the whole difference. On VDD they are 1.07
for the feed points, 0.170 for the power, 0.362 for the resistance and 0.683
for the solver. On VSS they are 1.12, 0.203, 0.363 and 0.816.

No fault of the sign-off command was found. Its power table sums to its
84.43 mW over every instance, the memories included, its feed points are
the 648 and 576 of the file, and OpenROAD gives its figures from the same
inputs. The final report's figure rests on vectorless power and on the
resistance of signal wires, and is not a measure of the grid against the
limit of 3% per rail. The project's own figure beside sign-off's is run 5.

What failed or was not checked
------------------------------

When the script sourced ``setRC.tcl`` the router ignored the kit's values
set later, and runs 5 and 6 read exactly as runs 4 and 2. The script
therefore does not source it. The database already holds the same values,
and run 1 still matches the final report.

With Liberty read before the instance powers were set, OpenROAD read 5.03
mV on VDD and 5.67 mV on VSS while it reported 84.4 mW. Its worst node was
then at (1794.9, 1262.9), near that of its own vectorless run without
constraints (4.74 mV at 146 mW). A repeat of the OpenROAD check must not
read Liberty, and sign-off's IR step does not read it either.

The router's own power with sign-off's activity, set pin by pin at the
typical corner, came to 76.8 mW and not 84.4 mW. Its flops draw about 2 uW
less each (``end_pipe[0]``: 2.14 uW against 4.31 uW), and the sequential
group 18.5 mW against 26.3 mW. The drop at all pins, 1.88 mV and 2.22 mV,
is close to run 3's. The cause of the difference in the flops was not
looked for, and the runs use sign-off's table.

Not checked: why the router's network is coarser than OpenROAD's, the drop
at the slow corner (1.08 V) with the workload, the kit's via resistance
against the process specification, dynamic drop and the wires' current
density.

The script fails on bad input, as two runs showed. With one VDD point of the
feed-point file moved 5 um off its strap, it stopped with::

    Error: ir_compare.tcl, 75 feed point (53.980, 50.000) of VDD lies on no TopMetal1 shape of VDD

With the last ten lines cut off the power table, it stopped with::

    Error: ir_compare.tcl, 175 .../short_table.tsv has 238820 instances, the database 238830

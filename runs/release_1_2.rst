Release 1.2
===========

Release 1.2 of ``hussar_feq`` takes its figures from run 16, ``make
signoff`` on a clean checkout of commit 59b63dc. The release commit is
b9ac907, the first commit that holds this record; the commits between 59b63dc and it
change only documents and records, none of the build's inputs.

What changed since release 1.1
------------------------------

* The fill stage adds tiles of its own on Metal1 to Metal5 after the kit's
  fill (``flow/fill.py``, ``flow/fill.mk``; record *Fill of the block*,
  section Tiles in the narrow gaps).
* ``make signoff`` also runs ``make density``, the density configuration of
  sign-off with ``--only drc`` on the filled GDS in ``build/signoff/density``,
  whose pending rows are the chip's global minimums, and ``make
  fill-timing``, the fill's estimated effect on timing.
* The density configuration leaves the kit's extra rules out, since the
  block's sign-off runs them on the same GDS.

The RTL, the constraints, the flow's settings and every stage before the
fill are unchanged, so the routed layout, the netlist and the timing are
those of releases 1.0 and 1.1.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout 59b63dc
    mkdir -p /var/cache/hussar_feq/run16/build && ln -s /var/cache/hussar_feq/run16/build build
    make signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. ``make signoff`` ran synthesis, every
layout stage to GDS, the fill stage with its tiles and its check, the
equivalence check of the routed netlist, the four-state check, the
floorplan check, the utilization, the port stubs, the scan shift of the
final netlist, the clock report, the pictures, the whole sign-off run at
four jobs, the views and ``make -k check-views``, then ``make density`` and
``make fill-timing``. It took 87 minutes (5,244 s) and ended with exit
status 0. ``--record`` wrote ``runs/signoff.csv`` again with the same
seventeen figures, so the file did not change.

Sign-off
--------

::

    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

The first line is the block's sign-off. The second is the density
configuration's run with ``--only drc``, whose only open items are the six
global minimums of ``signoff/pending`` (``AFil.g``, ``M2.j`` to ``M5.j``,
``TM2.c``); no window of 800 um misses on any layer. The summary lines and
figures are in *Sign-off of the routed layout*, section Run 16, and the
density table before and after in *Fill of the block*. The project's own
checks in the same run:

::

    equivalence of the routed netlist: Verdict: EQUIVALENT (exit 0)
    fill: tiles on 8/22 +366613, 10/22 +164447, 30/22 +198674, 50/22 +216071, 67/22 +328108
    fill check: PASS, 1850042 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    XCHECK PASS
    utilization 43.4 %, cell density outside the macros 20.9 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.5 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    SCAN PASS 8 chains, 3284 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk -0.035 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.047 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.037 ns, bound 0.100 ns, corner fast
    SDC PASS .../hussar_feq.sdc: 2 clocks, 670 port delays on 335 ports as budgeted
    LEF PASS .../hussar_feq.lef: outline 2759.04 x 1735.02 um, 338 signal pins on Metal2, Metal3, ...
    LIBERTY PASS slow
    LIBERTY PASS fast
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/``. Their checksums from run 16 (``SHA256SUMS``):

::

    2a00bf873e0023c27b7790d1e5923ecde26be8ab46dc6658044261a460681a68  hussar_feq.gds
    cf5bdb90ea05363f3c306d01614b66c551630f9eaf297176e5a5b88548ece283  hussar_feq.lef
    a20d27547e552c96d0239f0179de3b422d3513a30a416c71e095343c34b78ead  hussar_feq.v
    ad6ac79c96377dbbbac71268c280b141c8398487b660659f1fc6fc01b4dc27ea  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    0fc66432641385f82f4bc539e44349221f51887cb6d79358a787a2252dcd3546  hussar_feq_slow.lib
    14f02a953d5c383ea54741082e491a4080d950ee26a44ead78241fefa7a573e1  hussar_feq_slow.spef
    2bcf6a8dbf11948bc912fa81df3c9f809df3525ed97c2baf77a6fd7b94835fd1  hussar_feq_typ.lib
    b0af9c221d5dcda5b42eca8890e68aa4e2521a03a65321b235e3bfa4c63896ed  hussar_feq_typ.spef
    5c7efa139ad7bfb67476d8bb3d933adb3761c1be1c00732d8125e50d75a6c3fa  hussar_feq_fast.lib
    8bc825b526b757ab2b53f6d32524e9ba22ae38c7315d1adf8e1702dccc072926  hussar_feq_fast.spef

Against release 1.1's checksums (record *Release 1.1*, section Views):

* the LEF, the netlist, the SDC, the pin order and the three Liberty models
  are byte for byte equal, so the chip's integration views do not change;
  the LEF already obstructs Metal1 to TopMetal1 over the block, and its
  check counts the new fill shapes under the obstructions;
* the three SPEF files differ from run 15's only in sign-off's ``*DATE``
  line, compared line by line on this machine;
* the GDS is new, 189 MB against 107 MB: the GDS before fill equals run
  15's by KLayout's layout comparison (273 cells), and the fill check of
  run 16 found nothing but fill added to it; the 1,273,913 tiles on Metal1
  to Metal5 are the whole difference.

The routed layout, from ``make final-picture``, is byte for byte the
picture of runs 14 and 15, since the picture is drawn from the DEF, which
holds no fill:

.. image:: ../doc/images/hussar_feq_routed.png
   :alt: routed layout of runs 14 to 16 with the six SRAMs, the TopMetal1 straps and the pins on the south and west edges

What is signed off and what is open
-----------------------------------

Signed off: the block at its own level, with ``SIGNOFF PASS``, every check
of sign-off passing and nothing of it pending; every window of 800 um of the
kit's density deck inside the block meets the deck's minimums and maximums
on every layer up to TopMetal1. Open, and not bars of the block's sign-off:
the chip's global minimums of Activ, Metal2 to Metal5 and TopMetal2, which
the density configuration lists as pending with the block's figures; the
fill's capacitance, which sign-off's extraction and the views leave out and
``make fill-timing`` estimates; the limits of the checks in *Hussar-FEQ
verification*; the open items of *Hussar-FEQ integration*.

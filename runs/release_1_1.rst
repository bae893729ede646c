Release 1.1
===========

Release 1.1 of ``hussar_feq`` takes its figures from run 15, ``make
signoff`` on a clean checkout of commit e33329f. The release commit is
b702b16, the first commit that holds this record; it and the commits
between e33329f and it change only documents, records and a configuration
that the build does not run (``signoff/hussar_feq_density.toml``).

What changed since release 1.0
------------------------------

Only the sign-off configuration. ``signoff/hussar_feq.toml`` no longer turns
on the kit's density rules, and ``signoff/pending``, which held their twelve
rows, is gone (record *Fill of the block*, section The density rules and the
block's sign-off). ``signoff/hussar_feq_density.toml`` is new: the same
configuration with the density rules on, for reading the kit's density deck
with ``--only drc``; the block's sign-off does not run it. No RTL, constraint,
flow setting or script changed, and run 15's layout is release 1.0's.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout e33329f
    mkdir -p /var/cache/hussar_feq/run15/build && ln -s /var/cache/hussar_feq/run15/build build
    make signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. ``make signoff`` ran synthesis, every
layout stage to GDS, the fill stage and its check, the equivalence check of
the routed netlist, the four-state check, the floorplan check, the
utilization, the port stubs, the scan shift of the final netlist, the clock
report, the pictures, the whole sign-off run at four jobs, the views and
``make -k check-views``. It took 64 minutes (3,840 s) and ended with exit
status 0. ``--record`` wrote ``runs/signoff.csv`` again with the same
seventeen figures as run 14, so the file did not change.

Sign-off
--------

::

    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record

The summary lines and the figures, each with its name in sign-off's report,
are in *Sign-off of the routed layout*, section Run 15. The project's own
checks in the same run:

::

    equivalence of the routed netlist: Verdict: EQUIVALENT (exit 0)
    fill check: PASS, 576129 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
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

Views
-----

The views are not committed; ``make signoff`` writes them into
``build/views/``. Their checksums from run 15 (``SHA256SUMS``):

::

    d8ffbb89cbc58b8f1db2e63e22133c49882ba12b85980bd9dc1071bfb94239f0  hussar_feq.gds
    cf5bdb90ea05363f3c306d01614b66c551630f9eaf297176e5a5b88548ece283  hussar_feq.lef
    a20d27547e552c96d0239f0179de3b422d3513a30a416c71e095343c34b78ead  hussar_feq.v
    ad6ac79c96377dbbbac71268c280b141c8398487b660659f1fc6fc01b4dc27ea  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    0fc66432641385f82f4bc539e44349221f51887cb6d79358a787a2252dcd3546  hussar_feq_slow.lib
    581295df651cf05c0aa705d6a280a141ebb24069ef082d37eacfa40ba6706937  hussar_feq_slow.spef
    2bcf6a8dbf11948bc912fa81df3c9f809df3525ed97c2baf77a6fd7b94835fd1  hussar_feq_typ.lib
    e42997446b677b47a93470bb852eecbb3bfc8327f21c10306fcf8f6cd845258c  hussar_feq_typ.spef
    5c7efa139ad7bfb67476d8bb3d933adb3761c1be1c00732d8125e50d75a6c3fa  hussar_feq_fast.lib
    22730e41eaac4784f9e4cdd9ab2ba972a8ad25ed4ee8bdbba98851d0f4a817d3  hussar_feq_fast.spef

Against release 1.0's checksums (record *Release 1.0*, section Views):

* the LEF, the netlist, the SDC, the pin order and the three Liberty models
  are byte for byte equal;
* the GDS has another checksum. Release 1.0's GDS was built again from a
  clean checkout of f69f1c2 (``make fill`` into an empty build folder), and
  KLayout's layout comparison found it equal to run 15's in every one of
  its 273 cells, their shapes and instances; the checksums differ by the
  date stamps of the GDS headers;
* the three SPEF files have other checksums. Each carries sign-off's
  ``*DATE`` line, and the DEF that sign-off extracts is byte for byte equal
  to that of the rebuild of f69f1c2, as is the final netlist. Release 1.0's
  SPEF files are not kept on this machine, so they were not compared
  line by line; the repeat of release 1.0 found its SPEF files to differ
  from run 14's only in ``*DATE``.

The routed layout, from ``make final-picture`` on run 14, is that of
run 15 too:

.. image:: ../doc/images/hussar_feq_routed.png
   :alt: routed layout of run 14, which run 15 repeats, with the six SRAMs, the TopMetal1 straps and the pins on the south and west edges

What is signed off and what is open
-----------------------------------

Signed off: the block at its own level, with ``SIGNOFF PASS``, every check
of sign-off passing and nothing pending. Open, and not bars of the block's
sign-off: the kit's density windows of 800 um on Metal1 to Metal5 inside
the block (``M1Fil.h`` to ``M5Fil.h``, 6 to 10 windows each on run 14), and
the global densities that the chip meets over its own area (record *Fill of
the block*); the limits of the checks in *Hussar-FEQ verification*; the
open items of *Hussar-FEQ integration*.

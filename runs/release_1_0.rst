Release 1.0
===========

Release 1.0 of ``hussar_feq`` is commit f69f1c2, with the layout of run
14. Its figures come from ``make signoff`` on a clean checkout of commit
dcc174b; the commits after it up to the release change only documents and
records, none of the build's inputs, and a repeat on the release commit
gave the same figures (section *Repeat on the release commit*).

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout dcc174b
    mkdir -p /var/cache/hussar_feq/runC && ln -s /var/cache/hussar_feq/runC build
    make signoff SIGNOFF_FLAGS=--record

The build folder was empty and ``HOME`` was a new empty folder. ``make
signoff`` ran synthesis, every layout stage to GDS, the fill stage and its
check, the equivalence check of the routed netlist, the four-state check,
the floorplan check, the utilization, the port stubs, the scan shift of the
final netlist, the clock report, the pictures, the whole sign-off run at
four jobs, the views and ``make check-views``. It took 48 minutes 34 s and
ended with exit status 0. ``--record`` rewrote ``runs/signoff.csv``, which
was then committed.

Sign-off
--------

::

    SIGNOFF OPEN hussar_feq (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

The only open items are the twelve density rules of ``signoff/pending``
(record *Fill of the block*); the summary lines and the figures are in
*Sign-off of the routed layout*, section *Runs 13 and 14*. The project's
own checks in the same run:

::

    equivalence of the routed netlist: Verdict: EQUIVALENT (exit 0)
    fill check: PASS, 576129 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    placed: 333 port buffers within 40 um of their pins, the farthest 36.5 um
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
``build/views/``. Their checksums from run 14 (``SHA256SUMS``):

::

    f326c6be784d8d0867bdb0010152359b6daa58333e969b3b1fa8a67514175709  hussar_feq.gds
    cf5bdb90ea05363f3c306d01614b66c551630f9eaf297176e5a5b88548ece283  hussar_feq.lef
    a20d27547e552c96d0239f0179de3b422d3513a30a416c71e095343c34b78ead  hussar_feq.v
    ad6ac79c96377dbbbac71268c280b141c8398487b660659f1fc6fc01b4dc27ea  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    0fc66432641385f82f4bc539e44349221f51887cb6d79358a787a2252dcd3546  hussar_feq_slow.lib
    90f0b380eab3e899014e69ebcd01a1455edd4df179269f32c02986596593b350  hussar_feq_slow.spef
    2bcf6a8dbf11948bc912fa81df3c9f809df3525ed97c2baf77a6fd7b94835fd1  hussar_feq_typ.lib
    fdb5ce1928feae568e42f01a8be0c53ddefd808bab57c0624929338ef124ea54  hussar_feq_typ.spef
    5c7efa139ad7bfb67476d8bb3d933adb3761c1be1c00732d8125e50d75a6c3fa  hussar_feq_fast.lib
    97c830d49b041a3c296dad551d646785be82f1a1ac9530f3799d9a0381bdb07b  hussar_feq_fast.spef

The GDS carries date stamps in its headers, so a rebuild gives another
checksum for it with the same shapes (record *Sign-off of the routed
layout*, section *Rebuild of the layout and views*).

The routed layout of run 14, from ``make final-picture``:

.. image:: ../doc/images/hussar_feq_routed.png
   :alt: routed layout of run 14 with the six SRAMs, the TopMetal1 straps and the pins on the south and west edges

Repeat on the release commit
----------------------------

The release commit is f69f1c2, the first commit that holds this record; it
changes only documents and records after dcc174b. ``make signoff``, without
``--record``, was run once more from a clean checkout of f69f1c2 into an
empty build folder with an empty ``HOME``. It took 58 minutes 35 s, with
the project's CI run beside it, and ended with exit status 0:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN hussar_feq (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, levels

Sign-off's ``record`` check compared every figure of ``runs/signoff.csv``,
written by run 14, and each was equal. The item texts of the two reports
differ in nothing but the build folder's name in four paths. Of the views,
the LEF, the netlist, the SDC, the pin order and the three Liberty models
came out byte for byte equal to run 14's checksums above. The three SPEF
files differ only in their ``*DATE`` line. The GDS has another checksum,
from its date stamps; KLayout's layout comparison found the two GDS files
equal in every cell, shape and instance. The clock report was equal but for
the checkout's path, and ``check-views`` passed again. The README's figures
are therefore reproduced by the release commit.

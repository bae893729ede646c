Release 1.3
===========

Release 1.3 of ``hussar_feq`` is release 1.2's routed layout with the ECO
that adds the floor on the variance of the LLR scale (record *ECO of
release 1.3*). It takes its figures from run 17, ``make signoff`` on a
clean checkout, which rebuilt release 1.2 and its sign-off, then the ECO
and its own. The release commit is 41ad967, the first commit that holds
this record; the commits between 81e4084 and it change only documents and
records, and add ``eco/liberty_compare.py`` and the make target of the
README's picture (``make eco-units-picture``), which read the build's
results and change none of them.

What changed since release 1.2
------------------------------

* Function: the register ``VAR_FLOOR`` at 0x0028 (RW, bits 17 to 0, reset
  1), and the scale from ``z = max(v', VAR_FLOOR, 1)``; 0x0024 stays
  unmapped (*Hussar-FEQ interface*, *Hussar-FEQ specification*, section
  Variance floor).
* ``eco/``: the RTL, model and test patches, the copy that make builds
  from them, the stage on release 1.2's database, and the ECO's checks;
  ``signoff/hussar_feq_eco.toml`` with its ``[frozen]`` table and targets,
  ``signoff/hussar_feq_eco_density.toml`` and
  ``signoff/hussar_feq_eco_frozen_bench.toml``; the ECO density
  configuration's six pending rows, the chip's global minimums as for
  release 1.2.
* ``make signoff`` runs ``make eco-signoff`` after release 1.2's sign-off,
  and CI also runs the sign-off command's function checks on the ECO's
  copy and a docutils parse of every ``.rst`` file.

Release 1.2's RTL, testbench, model, cases, constraints and flow settings
are unchanged, and its routed database, netlist and views come out as
release 1.2's record gives them.

Steps
-----

On a machine with the tools of ``tools/README.rst``, from an empty folder:

::

    git clone REPOSITORY hussar_feq && cd hussar_feq
    git checkout bdb83a7
    mkdir -p /var/cache/hussar_feq/run17/build && ln -s /var/cache/hussar_feq/run17/build build
    make signoff SIGNOFF_FLAGS=--record

The build folder was new and empty. 41 minutes into the run, while
release 1.2's sign-off was in its DRC deck and before any step of the ECO,
the checkout was moved forward to commit 81e4084, which adds only the six
pending rows of the ECO's density configuration (``signoff/pending``); the
first development run of that configuration had shown them missing, and
without them its run would have ended ``SIGNOFF FAIL`` on the chip's
global minimums alone. No other file changed, and the rows name only the
ECO's density configuration, which ran last but one. ``make signoff`` took 183 minutes (11,001 s)
and ended with exit status 0. ``--record`` added the ECO's seventeen
figures to ``runs/signoff.csv`` and left release 1.2's as they were.

Sign-off
--------

::

    SIGNOFF PASS hussar_feq: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_density (not signed off): 0 passed; open: drc; not run: ...
    SIGNOFF PASS hussar_feq_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PARTIAL hussar_feq_eco_frozen_bench (not signed off): 3 passed; not run: ...
    SIGNOFF PARTIAL hussar_feq_eco_density (not signed off): 0 passed; open: drc; not run: ...

The first two lines are release 1.2, rebuilt, with every figure of run 16.
The third is the ECO, whose ``frozen`` check passes 7 of 7 items with
cells_added=703, cells_removed=161, cells_moved=0, cells_resized=0 and
nets_rerouted=1251, its goals 6 of 6, and its faults 8 of 8 (the six
faults of the new logic in ``eco/faults`` each fail the ECO's bench). The
fourth is release 1.2's twelve bench runs, unchanged, passing on the ECO's
RTL (``bench``) and on the patched RTL's synthesis and the ECO's routed
netlist (``gatesim``). The last is the kit's density deck on the ECO's
filled GDS, whose only open items are the six pending global minimums
(Activ 31.88%, Metal2 32.65%, Metal3 32.53%, Metal4 34.30%, Metal5 34.66%,
TopMetal2 0%); no window of 800 um and no maximum fails on any layer. The
fill's timing estimate of the ECO keeps +0.017 ns of setup at the slow
corner (+0.034 ns without the fill) and +0.057 ns of hold at the fast
corner (+0.068 ns without); the shift mode's setup at the slow corner
loses the most, 0.332 ns of +24.74 ns.

The project's own checks of the ECO in the same run:

::

    eco: 11 runs' cases equal release 1.2
    XCHECK PASS
    utilization 43.5 %, cell density outside the macros 21.0 %
    port stubs: 333 ports each reach one cell within 40 um, the farthest 36.5 um; left out cfg_clk, clk, s_axi_bresp[0], s_axi_rresp[0], test_mode
    equivalence of the ECO's routed netlist: Verdict: EQUIVALENT (exit 0)
    fill check: PASS, 1842436 fill shapes on 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22
    SCAN chain 7 on cfg_clk: 182 flops, 2628 bits shifted through
    SCAN PASS 8 chains, 3284 shift cycles at 40 ns
    clock balance PASS: cfg_clk minus clk +0.006 ns, bound 0.100 ns, corner slow
    clock balance PASS: cfg_clk minus clk -0.015 ns, bound 0.100 ns, corner typ
    clock balance PASS: cfg_clk minus clk -0.008 ns, bound 0.100 ns, corner fast
    LIBERTY PASS slow
    LIBERTY PASS fast
    eco: LEF and pin order equal release 1.2's
    ECO TIMING PASS
    FILL TIMING PASS: both modes at three corners keep positive slack with the fill's estimate

Release 1.2's checks in the same run gave the lines of release 1.2's
record again, the equivalence, scan shift, clock balance, views, density
and fill timing included.

Views
-----

The views are not committed; ``make signoff`` writes release 1.2's into
``build/views/`` and release 1.3's into ``build/eco/views/``. Release 1.2's
LEF, netlist, SDC, pin order and three Liberty files have the checksums of
release 1.2's record, and its DEF the same as run 16
(393d0c68477a7dc80e8584aae861e1051929e3daf78f519085967928014ae159); its
filled GDS equals run 16's by KLayout's layout comparison (273 cells) and
differs in its checksum only by the dates that the writer puts in. The
views of release 1.3 (``SHA256SUMS``):

::

    bb54d61bab5f655801a9da1b83063e747627e1f1e3b557c46b45a910a8425e7a  hussar_feq.gds
    cf5bdb90ea05363f3c306d01614b66c551630f9eaf297176e5a5b88548ece283  hussar_feq.lef
    326a3dc23b746257c16cff1bbcfc0004a7632718adb246bffc3ed8840a7a6c69  hussar_feq.v
    8abdd03126b37a43cba45c1537c68467f0e0c82a9b0436e1faa7615becd1fc48  hussar_feq.sdc
    fb80efae81520abbf8839be2bfacaa8390be949ef619710ab010020e1aad4a9e  hussar_feq_pins.csv
    8657357c7c53bcea7c0edce135599545c9ca8d19c05403f9dd800e61b89c9b5f  hussar_feq_slow.lib
    cd726b3349e0459c23cda482696218a411cb95bf3caa0de38558bb78c17ecced  hussar_feq_slow.spef
    453484a959ecc7850c04725e5de3b04d79cab5e36bdac50508ab4cee813a4faa  hussar_feq_typ.lib
    096080cd39c635c32e482298b0720cdbd63f3f61704bf260e67c151269656d3b  hussar_feq_typ.spef
    80268ddba5fd458c9072e44c66cba56379e56dbf51c570f1fee947a2b1da03b1  hussar_feq_fast.lib
    7cb28c74536128eb8f24e0dfc51c91e2c7d81c52debe55f5060283f133eeaa83  hussar_feq_fast.spef

and the ECO's final DEF
8367aaa0f017a318d7728ba7755fb84e76b51635daa58af24ce502bed7f87f1d.

Against release 1.2:

* the LEF and the pin order are byte for byte equal (``make
  eco-compare``), so the chip's abstract and pins do not change;
* the netlist holds the ECO's cells;
* the SDC differs in two lines: the reference registers of the port
  budgets, which the view names by the register whose clock arrives
  nearest the mean of its clock, are ``gen_lane[1].u_lane.s11_state[48]``
  and ``u_regs.sweep_req`` in place of
  ``gen_lane[0].u_lane.u_noise.s11_remainder[5]`` and
  ``u_regs.table_addr[7]``, since the new clock leaves moved the means;
* the Liberty models differ in 38 of 40 ports and buses, read pin by pin
  by ``eco/liberty_compare.py``: on the ``clk`` ports by at most 0.043 ns
  (slow), 0.022 ns (typical) and 0.011 ns (fast), from the new extraction
  and the loads of the trees; the AXI inputs that reach the new register
  and the copied read-back need up to 2.48 ns (slow), 1.37 ns (typical)
  and 0.74 ns (fast) more setup (``s_axi_awaddr``), inside their 9 ns
  budget; the AXI outputs and ``scan_out`` leave up to 0.22 ns later, since
  the new clock leaves load one branch of the ``cfg_clk`` tree; and both
  clocks' minimum periods carry the new worst path (``clk`` 0.51 ns and
  ``cfg_clk`` 0.67 ns longer at the slow corner);
* the SPEF files are the ECO's own extraction;
* the GDS holds the ECO's cells and wires, and the fill stage's fill and
  tiles laid again around them (1,842,436 fill shapes against 1,850,042).

What is signed off and what is open
-----------------------------------

Signed off: release 1.2, rebuilt, and the ECO of release 1.3, each with
``SIGNOFF PASS`` and every check passing, and with the project's checks
passing on both; the ECO's ``[frozen]`` check and targets hold. Open, and
not bars of sign-off: the chip's global density minimums under both
density configurations; the slack of the floor's path, +0.034 ns at the
slow corner, the block's least; the fill's capacitance, which the views
leave out and ``make eco-fill-timing`` estimates; the limits of the checks
in *Hussar-FEQ verification*; the open items of *Hussar-FEQ integration*.

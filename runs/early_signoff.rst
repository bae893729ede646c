Early sign-off of the placed layout
===================================

The early run reads the placed DEF with the committed constraints of both
modes and holds them to the locked limits. On the layout of run 2 it failed
the constraints check, as the ports below have delays in the SDC but no
entry of the limits gives their budget in that mode.

::

    FAIL  sdc          17 of 21 items passed, 29 s
            fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 9] ns
            as written at slow_1p08V_125C); rst_n, scan_in[0], scan_in[1] and 6 more: no [[timing.port]]
            gives input_ns (the SDC has [0, 4] ns as written at slow_1p08V_125C)
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]]
            gives output_ns (the SDC has [0, 4.5] ns as written at slow_1p08V_125C)
            fail input_delay/shift: bin_header, bin_i[0], bin_i[10] and 71 more: ...
            fail output_delay/shift: bin_ready, llr_data[0], llr_data[100] and 128 more: ...

The delays themselves must stay, because the constraints check of each mode
asks that every input and output has one. The locked entries give budgets
for the functional mode only, and none for the resets and the scan ports.
The sign-off configuration therefore needs entries of its own, each equal to
the interface document's budget:

==============  ============  ===================
Ports           Modes         Budget
==============  ============  ===================
``rst_n``       func, shift   input [0, 4.0] ns
``cfg_rst_n``   func, shift   input [0, 9.0] ns
``scan_in*``    func, shift   input [0, 4.0] ns
``scan_out*``   func, shift   output [0, 4.5] ns
``bin_ready``   shift         output [0, 4.5] ns
``bin_*``       shift         input [0, 4.0] ns
``hdr_*``       shift         input [0, 5.5] ns
``llr_ready``   shift         input [0, 4.5] ns
``llr_*``       shift         output [0, 4.5] ns
``s_axi_*``     shift         input and output [0, 9.0] ns
==============  ============  ===================

With these entries in a copy of the configuration, the early run on the
layout of run 7 passed everything that it judges:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 24 s
    PASS  constrained  19 of 19 items passed, 24 s
    PASS  sdc          21 of 21 items passed, 24 s
    SIGNOFF PARTIAL early (not signed off): 4 passed; not applicable: placement

The committed configuration does not have the entries yet, so ``make
early`` fails until they are added.

Detailed routing
================

Run 8 left 7 tracks of overflow at global routing, on six edges. All of
them lay where the channels of the second row open into the lane channel:
at the north-east corner of bank 2, from about (979, 1051) to (1073, 1073)
um, and round the north-west corner of bank 3, from about (1764, 1058) to
(1815, 1102) um. The crowded edges below the macros' pin edge, at y = 1051
to 1066 um, were inside the channels and not in the lane channel, where the
soft blockages of run 7 stood. Global placement had packed the inner end of
each channel with cells of the lanes (equalizer, LMS and write-back
registers), whose wires all turn into the channel's mouth. The nets on the
edges round bank 3 were lane 1's equalized symbols and clock branches on
their way from the channel to the cells above the bank.

Run 9 extended each mouth blockage 40 um back into its channel. Global
routing then left 2 tracks after the first routes and 1 after repair, the
last near bank 3's corner and at the inner end of the channel east of table
SRAM 1. Detailed routing on Metal2 to Metal5 finished with no violation, and
antenna repair needed layer changes on 160 nets and 18 diodes. The first
sign-off timing on this layout found one hold miss and seven unbuffered
ports, all on the scan chains:

::

    FAIL  electrical   18 of 19 items passed, 58 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[1],
            scan_in[2], scan_out[0], scan_out[2], scan_out[4] and 2 more
    FAIL  slack        40 of 42 items passed, 58 s
            fail hold/func/fast_1p32V_m40C: -0.014866 ns (at least 0), scan_in[2] to
            gen_lane[0].u_lane.u_demapper.s7_y[7]$_DFF_PP0_/SCD; 1 of 9969 endpoints miss

The scan inputs have no load in the RTL and the scan outputs are tied low,
so the flow's port buffering skipped them, and the stitching tied them
straight to the first flop's scan input and the last flop's output. The
input ``scan_in[2]`` then drove its scan input with only the board's wire,
and the fast corner missed hold by 15 ps.

Run 10 made two changes. The stitching now puts a port buffer beside the
pin of every scan port that has none, ahead of the repair and legalization
that follow it. The mouth blockages also cover the lane channel over the
corners of both macros, 40 um past each macro's edge, which moves the cells
that drew lane 1's wires round the corner of bank 3. Global routing then had
no overflow, before repair and after it, and every check of sign-off timing
passed on the routed layout.

=================================  ============  ============  ============
Figure                             Run 8         Run 9         Run 10
=================================  ============  ============  ============
overflow after the first routes    7 tracks      2 tracks      0
overflow after repair              6 tracks      1 track       0
setup WNS at global route          +0.735 ns     +0.880 ns     +0.926 ns
global route wire length           3.33 m        3.33 m        3.30 m
routed violations                  --            0             0
nets with antenna repair           --            160           143
routed wire length                 --            2.53 m        2.50 m
sign-off setup slack, slow         --            +0.888 ns     +0.861 ns
sign-off hold slack, fast          --            -0.015 ns     +0.066 ns
unbuffered ports                   --            7             0
=================================  ============  ============  ============

Run 10 reached the GDS with 43.6% utilization. The fill cells are the
kit's plain fill cells, widest first, and no decap cell is used, so that
rule M1.b of the kit's deck is kept. With the two narrow fill cells alone
run 9 had 675,505 fill instances, and with all four run 10 has 190,882.

The routed timing of run 10 at every corner, as sign-off reads it with
extracted parasitics:

========  ==================  ===============  ===============
Mode      Corner              Setup (ns)       Hold (ns)
========  ==================  ===============  ===============
func      slow_1p08V_125C     +0.861           +0.261
func      typ_1p20V_25C       +2.102           +0.157
func      fast_1p32V_m40C     +2.830           +0.066
shift     slow_1p08V_125C     +25.546          +0.261
shift     typ_1p20V_25C       +27.504          +0.157
shift     fast_1p32V_m40C     +28.649          +0.066
========  ==================  ===============  ===============

No endpoint fails, so the total negative slack is 0 at every corner. The
worst setup path runs from ``hdr_symbols[8]`` to
``u_ingress.segment_left[9]``, against the header select's input budget of
5.5 ns. The worst hold path at the fast corner ends at ``A_DIN[54]`` of bank
1, the address and data inputs of the memories being the tightest hold
endpoints as planned.

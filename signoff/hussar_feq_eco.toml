include = ["signoff/hussar_feq.limits.toml", "signoff/hussar_feq.power.toml"]
design = "eco/design.json"

# cfg_clk is the chip top's clk divided by two, brought in at its own pin with
# its rising edges on those of clk, and the constraints time the two together
related_clocks = [["clk", "cfg_clk"]]

# Release 1.3: release 1.2's final database with the floor on the variance
# put in by the ECO of eco/. The power grid is release 1.2's, so its feed
# points (the included file) hold. files.synth is the patched RTL's synthesis.
[files]
synth = "build/eco/synth/hussar_feq.v"
def = "build/flow/results/ihp-sg13g2/hussar_feq/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/hussar_feq/eco/6_final_filled.gds"

# The GDS carries the kit's fill and the fill stage's tiles, and the kit's
# density rules are left out as in the block's configuration: the ECO's
# density configuration reads them.

[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ports whose budgets the interface document gives and the locked entries
# leave out: the two ready signals, the resets, the scan ports, and every
# port in shift mode
[[timing.port]]
name = "llr_ready"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "bin_ready"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[fault]]
patch = "tests/faults/regs_bvalid_no_reset.patch"
command = "make eco-xcheck"
says = "XCHECK FAIL"

# faults of the new logic, each caught by the ECO's bench
[[fault]]
patch = "eco/faults/floor_min.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/floor_reset_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/floor_strobe.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/floor_no_readback.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/floor_at_0x24.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/floor_zero_test.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of both responses is always 0"

[[fault]]
patch = "tests/faults/second_row_r0.patch"
build = "make place"
command = "make check-floorplan"
says = "is R0, not MX"

# Release 1.2's final layout, with the exceptions that the change needs:
# the clock tree gains the 18 floor registers and the three leaf buffers that
# clock them; the placement loses the gates of the old write-error,
# read-error and read-data cones (bits 17 to 0) that the copied cones replace
# and that drove nothing after it, as the ECO stage lists them in removed.txt.
[frozen]
start = "build/flow/results/ihp-sg13g2/hussar_feq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the floor registers on cfg_clk with three leaf buffers of their own, and removes the gates of the replaced register cones that drive nothing"
except = [
    "eco_clk_leaf_*", "u_regs.var_floor*",
    "_39271_", "_39273_", "_39274_", "_39284_", "_39286_", "_39289_", "_39293_", "_39294_", "_39295_",
    "_39298_", "_39299_", "_39301_", "_39302_", "_39303_", "_39305_", "_39306_", "_39307_", "_39309_",
    "_39310_", "_39318_", "_39319_", "_39320_", "_39321_", "_39322_", "_39323_", "_39324_", "_39326_",
    "_39327_", "_39328_", "_39329_", "_39330_", "_39331_", "_39332_", "_39333_", "_39336_", "_39338_",
    "_39341_", "_39342_", "_39344_", "_39345_", "_39346_", "_39347_", "_39348_", "_39349_", "_39350_",
    "_39354_", "_39355_", "_39356_", "_39357_", "_39358_", "_39359_", "_39360_", "_39361_", "_39362_",
    "_39363_", "_39364_", "_39365_", "_39366_", "_39367_", "_39368_", "_39369_", "_39370_", "_39371_",
    "_39372_", "_39373_", "_39374_", "_39375_", "_39378_", "_39379_", "_39380_", "_39381_", "_39382_",
    "_39383_", "_39386_", "_39387_", "_39388_", "_39390_", "_39391_", "_39394_", "_39395_", "_39397_",
    "_39398_", "_39399_", "_39400_", "_39401_", "_39402_", "_39403_", "_39404_", "_39405_", "_39407_",
    "_39409_", "_39410_", "_39411_", "_39412_", "_39413_", "_39414_", "_39415_", "_39416_", "_39417_",
    "_39418_", "_39419_", "_39421_", "_39422_", "_39423_", "_39424_", "_39426_", "_39427_", "_39428_",
    "_39429_", "_39430_", "_39431_", "_39432_", "_39433_", "_39434_", "_39435_", "_39436_", "_39437_",
    "_39438_", "_39440_", "_39441_", "_39442_", "_39443_", "_39445_", "_39446_", "_39447_", "_39448_",
    "_71611_", "_71613_", "_71615_", "_71616_", "_71617_", "_71618_", "_71619_", "rebuffer1404",
    "rebuffer1591", "rebuffer1592", "rebuffer1597", "rebuffer1633", "rebuffer1634", "rebuffer1635",
    "fanout7829", "fanout7830", "hold9529", "hold9624", "hold9625", "hold9626", "hold9627", "hold9628",
    "hold9629", "hold9631", "hold9717", "hold9801", "fanout9810", "fanout9813", "hold10091",
    "hold10092", "hold10316", "hold10319", "hold10351", "hold10354", "hold10355"
]

# The ECO's targets, from the count of the patch before its first layout:
# 491 cells (275 in the copied register cones, 18 floor registers, 97 in
# each lane's floor selection, one inverter for the floor bit that resets to
# 1, three clock leaves), and 153 gates of the old cones that only the
# changed registers read. Buffering the floor's nets, which run from the
# registers to both lanes, and repair of the stage-9 paths may add 400 more.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 200

# the nets of the new cells and those whose pins changed: the stage-8
# variance, the scan, reset, enable and clock nets that the new registers join
[[goal]]
figure = "nets_rerouted"
max = 1500

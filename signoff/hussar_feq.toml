include = "signoff/hussar_feq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/hussar_feq/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/hussar_feq/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/hussar_feq/base/6_final.gds"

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
command = "make xcheck"
says = "XCHECK FAIL"

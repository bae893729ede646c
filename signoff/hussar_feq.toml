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

# the decoder's ready and the fft's ready, which the locked port entries name only one way
[[timing.port]]
name = "llr_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "bin_ready"
modes = ["func"]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Release 1.2's bench and cases, unchanged, on the ECO's RTL, on the patched
# RTL's synthesis and on the ECO's routed netlist. Run with --only
# design,bench,gatesim; the ECO's own configuration is
# signoff/hussar_feq_eco.toml.
include = ["signoff/hussar_feq.limits.toml"]
design = "eco/design_frozen_bench.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/eco/synth/hussar_feq.v"
def = "build/flow/results/ihp-sg13g2/hussar_feq/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/hussar_feq/eco/6_final_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

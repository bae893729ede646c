design = "designs/hussar_feq_2k.json"

# cfg_clk is the chip top's clk divided by two, brought in at its own pin with
# its rising edges on those of clk, and the constraints time the two together
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/hussar_feq_2k/flow/results/ihp-sg13g2/hussar_feq_2k/base/1_2_yosys.v"
def = "build/hussar_feq_2k/flow/results/ihp-sg13g2/hussar_feq_2k/base/6_final.def"
gds = "build/hussar_feq_2k/flow/results/ihp-sg13g2/hussar_feq_2k/base/6_final_filled.gds"

# The feed points of the drop are in the included power file, which the
# flow writes from the DEF.
# The GDS carries the kit's fill, but the kit's density rules are left out
# ([decks] as the kit gives them): their global minimums are the chip's to
# meet over its whole area after its own fill, and TM2.c asks for TopMetal2,
# which the specification leaves to the chip and the block never draws.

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

# faults in the REVISION register, each of which the bench must catch
[[fault]]
patch = "tests/faults/revision_reads_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_write_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_write_to_floor.patch"
fails = "bench"

# a table read for every beat in stage 1, which holds a masked beat's table in
# use in a stalled cycle and refuses the write of axi_tables' last section
[[fault]]
patch = "tests/faults/tonemap_read_every_beat.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of both responses is always 0"


# a table write above a table's last word, which the bench must see refused
[[fault]]
patch = "tests/faults/2k_table_word_limit.patch"
fails = "bench"

# the output word's valid without its reset, which the four-state check of
# the product's top must see
[[fault]]
patch = "tests/faults/packer_valid_no_reset.patch"
command = "make DESIGN=hussar_feq_2k xcheck"
says = "XCHECK FAIL"

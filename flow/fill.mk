.PHONY: fill fill-check

FILL_DIR := $(BUILD_DIR)/fill
FILL_WORK := $(FILL_DIR)/stage
FILL_ENV := PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_MACROS := $(addprefix --macro ,$(SRAMS))

# The kit's metal fill lies on a fixed grid from the origin (8.05 um in x on
# TopMetal1), and the gaps between the TopMetal1 straps (18.9 um pitch) take
# a column only where that grid falls right. Three runs about a third of
# that pitch apart, on the kit's 5 nm grid, fill nearly every gap.
FILL_SHIFTS := 0 2.685 5.365

# the kit's Activ, GatPoly and metal fill in the top cell of the final GDS
$(RESULTS)/6_final_filled.gds: $(RESULTS)/6_final.gds flow/fill.py
	rm -rf $(FILL_WORK) && mkdir -p $(FILL_WORK)
	set -o pipefail; $(FILL_ENV) $(PYTHON_EXE) flow/fill.py run $< $(FILL_WORK)/filled.gds --work $(FILL_WORK) $(FILL_MACROS) \
	    --shifts $(FILL_SHIFTS) | tee $(FILL_WORK)/run.log
	set -o pipefail; $(PYTHON_EXE) flow/fill.py check $< $(FILL_WORK)/filled.gds $(FILL_MACROS) | tee $(FILL_WORK)/check.log
	mv $(FILL_WORK)/filled.gds $@

fill: $(RESULTS)/6_final_filled.gds

fill-check: $(RESULTS)/6_final_filled.gds
	$(PYTHON_EXE) flow/fill.py check $(RESULTS)/6_final.gds $< $(FILL_MACROS)

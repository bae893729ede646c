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

# The kit's fill leaves Metal1 to Metal5 under the 25% minimum of some
# 800 um windows over the lower logic area, where the routing leaves gaps
# too narrow for the kit's fixed grid. Tiles of the stage's own, 0.42 um
# from drawn metal and 0.6 um from other fill, fill those gaps after it
# (record Fill of the block). The stripes that the workers share are fixed,
# so the tiles do not depend on the count of workers.
FILL_TILES := --tiles --workers 8

# the kit's Activ, GatPoly and metal fill in the top cell of the final GDS
$(RESULTS)/6_final_filled.gds: $(RESULTS)/6_final.gds flow/fill.py
	rm -rf $(FILL_WORK) && mkdir -p $(FILL_WORK)
	set -o pipefail; $(FILL_ENV) $(PYTHON_EXE) flow/fill.py run $< $(FILL_WORK)/filled.gds --work $(FILL_WORK) $(FILL_MACROS) \
	    --shifts $(FILL_SHIFTS) $(FILL_TILES) | tee $(FILL_WORK)/run.log
	set -o pipefail; $(PYTHON_EXE) flow/fill.py check $< $(FILL_WORK)/filled.gds $(FILL_MACROS) | tee $(FILL_WORK)/check.log
	mv $(FILL_WORK)/filled.gds $@

fill: $(RESULTS)/6_final_filled.gds

fill-check: $(RESULTS)/6_final_filled.gds
	$(PYTHON_EXE) flow/fill.py check $(RESULTS)/6_final.gds $< $(FILL_MACROS)

# The fill's effect on timing. Sign-off's extraction reads the DEF, which
# holds no fill, so this estimate adds to sign-off's parasitics of each
# corner the capacitance of the fill beside, below and above each wire, by
# the fill's coverage of the filled GDS (flow/fill_timing.py), and times
# both modes with and without it. It fails on a negative slack or a missing
# figure. FILL_TIMING_GDS= (empty) takes the full bound instead: fill along
# every micron of every wire and full planes above and below.
.PHONY: fill-timing
FILL_TIMING_DIR := $(BUILD_DIR)/fill_timing
FILL_TIMING_GDS ?= $(RESULTS)/6_final_filled.gds
FILL_TIMING_CORNER_slow := slow_1p08V_125C
FILL_TIMING_CORNER_typ := typ_1p20V_25C
FILL_TIMING_CORNER_fast := fast_1p32V_m40C

fill-timing:
	test -s $(SIGNOFF_OUT)/layout/final.def || { echo "FILL TIMING FAIL: no sign-off layout in $(SIGNOFF_OUT)"; exit 1; }
	$(if $(FILL_TIMING_GDS),test -s $(FILL_TIMING_GDS) || { echo "FILL TIMING FAIL: no $(FILL_TIMING_GDS)"; exit 1; })
	rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	set -e; for corner in slow typ fast; do \
	    case $$corner in \
	        slow) full=$(FILL_TIMING_CORNER_slow); libs="$(strip $(CORNERS_LIBERTY_slow))";; \
	        typ) full=$(FILL_TIMING_CORNER_typ); libs="$(strip $(CORNERS_LIBERTY_typ))";; \
	        fast) full=$(FILL_TIMING_CORNER_fast); libs="$(strip $(CORNERS_LIBERTY_fast))";; \
	    esac; \
	    $(PYTHON_EXE) flow/fill_timing.py --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	        --def $(SIGNOFF_OUT)/layout/final.def --spef $(SIGNOFF_OUT)/parasitics/$$full.spef \
	        $(if $(FILL_TIMING_GDS),--gds $(FILL_TIMING_GDS)) --out $(FILL_TIMING_DIR)/$$corner.spef \
	        > $(FILL_TIMING_DIR)/spef_$$corner.log 2>&1 || { cat $(FILL_TIMING_DIR)/spef_$$corner.log; exit 1; }; \
	    echo "$$corner: $$(tail -1 $(FILL_TIMING_DIR)/spef_$$corner.log)"; \
	    for mode in func shift; do for kind in without with; do \
	        if [ $$kind = with ]; then spef=$(FILL_TIMING_DIR)/$$corner.spef; else spef=$(SIGNOFF_OUT)/parasitics/$$full.spef; fi; \
	        log=$(FILL_TIMING_DIR)/$${kind}_$${mode}_$$corner.log; \
	        env TOP=$(TOP) MODE=$$mode CORNER=$$corner LIBERTY_FILES="$$libs" NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	            SPEF=$$spef CONSTRAINTS=$(CURDIR)/constraints/$$mode.sdc \
	            $(STA_EXE) -no_init -no_splash -exit -threads $(TOOL_THREADS) flow/fill_timing.tcl > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	        sed -n "s/^fill timing /$$kind /p" $$log >> $(FILL_TIMING_DIR)/slack.txt; \
	    done; done; \
	done
	set -o pipefail; $(PYTHON_EXE) flow/fill_timing_check.py $(FILL_TIMING_DIR)/slack.txt | tee $(FILL_TIMING_DIR)/check.txt

SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOL_THREADS ?= 8

# The equivalence check runs in a folder of its own.
EQUIV_DIR = $(BUILD_DIR)/eqcheck

.PHONY: eqcheck
eqcheck: equivalence

# $(call synthesize,TOP,FOLDER,SDC,SOURCES)
define synthesize
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(abspath $(3)) $(4) \
	    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# $(call equivalence_reference,OUTPUT,SOURCES): the RTL without its scan outputs
define equivalence_reference
	$(SYNTH_EXE) ref --top $(TOP) --threads $(TOOL_THREADS) \
	    --lib $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
	    $(foreach sram,$(SRAMS),--lib $(realpath $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)) \
	    --remove-port scan_out --findings $(1).findings -o $(1) $(2)
endef

# $(call equivalence_check,FOLDER): the job of tools/eqcheck.yaml.in, run in
# a real folder that holds its inputs one level down
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY = $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib))

define equivalence_check
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(1)/run.log; exit $$status
endef

# Four-state simulation of the RTL from reset: the run fails when any control
# output is unknown once both resets have reached the registers.
SIM_EXE ?= poppy
XCHECK_DIR = $(BUILD_DIR)/xcheck
KIT_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	{ echo +define+FUNCTIONAL; realpath $(RTL_FILES) $(KIT_MODELS) tests/xcheck/$(TOP)_xcheck_tb.sv; } > $(XCHECK_DIR)/files.f
	$(SIM_EXE) sim -f $(XCHECK_DIR)/files.f --top $(TOP)_xcheck_tb --timescale 1ns/1ps > $(XCHECK_DIR)/run.log 2>&1; \
	    status=$$?; tail -3 $(XCHECK_DIR)/run.log; \
	    [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log

# The one-lane product's carriers at 12 bits against the requirement's bound
# of 14, with input gaps and ends before beats, simulated from the RTL. The
# judge reads the bench's summary and signoff/pending, and ends with a line
# starting OPEN when the miss is listed there.
LATENCY_DIR = $(BUILD_DIR)/latency_bound

.PHONY: latency-bound
latency-bound:
	[ "$(TOP)" = hussar_feq_2k ] || { echo "latency-bound: a check of hussar_feq_2k, not $(TOP)"; exit 1; }
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)/cases
	python3 tests/gen_cases.py --bound $(LATENCY_DIR)/cases
	{ echo +define+FUNCTIONAL; realpath $(RTL_FILES) $(KIT_MODELS) tb/hussar_feq_2k_tb.sv; } > $(LATENCY_DIR)/files.f
	$(SIM_EXE) sim -f $(LATENCY_DIR)/files.f --top hussar_feq_2k_tb --timescale 1ns/1ps \
	    +test=latency_bound +seed=13 +cases=$(LATENCY_DIR)/cases +bound_survey > $(LATENCY_DIR)/run.log 2>&1; \
	    python3 tests/latency_bound.py $(LATENCY_DIR)/run.log $$? signoff/pending

# The routed netlist against the RTL, in a folder of its own with the same job
EQUIV_FINAL_DIR = $(BUILD_DIR)/eqcheck_final

.PHONY: equivalence-final
equivalence-final: signoff-layout
	test -f $(RESULTS)/6_final.odb || { echo "no routed database $(RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(EQUIV_FINAL_DIR)/inputs
	EQUIV_NETLIST=$(EQUIV_FINAL_DIR)/inputs/netlist.v $(call run_script,export_final,6_export_final)
	rm -rf $(EQUIV_FINAL_DIR)/inputs/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/inputs/stages
	$(call equivalence_reference,$(EQUIV_FINAL_DIR)/inputs/reference.v,$(RTL_FILES))
	$(call equivalence_check,$(EQUIV_FINAL_DIR))

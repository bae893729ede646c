# The two-lane RTL proved equal to release 2.2's RTL. The checker reads
# word-level cells only in its golden design, so a copy of the current RTL is
# synthesized once and its netlist is proved against two references: the
# copy's RTL and release 2.2's. Both proofs must pass.
RELEASE_COMMIT := f8fe378
RTL_EQUIV_DIR = $(BUILD_DIR)/rtl_equivalence

# The idle flush's clear of CUR_VALID is the one change of function at two
# lanes since release 2.2, so the copy takes it out. RTL_EQUIV_PATCH adds a
# patch after it.
RTL_EQUIV_BASE_PATCH := tests/equivalence/idle_flush.patch
RTL_EQUIV_PATCH ?=

# $(call rtl_reference,OUTPUT,FOLDER): the two-lane top of the RTL in FOLDER
# as a word-level reference without its scan outputs
define rtl_reference
	$(SYNTH_EXE) ref --top hussar_feq --threads $(TOOL_THREADS) \
	    --lib $(realpath $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
	    $(foreach sram,$(SRAMS),--lib $(realpath $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)) \
	    --remove-port scan_out --findings $(1).findings -o $(1) $(2)/*.v > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
endef

# $(call rtl_equivalence_job,FOLDER,REFERENCE): the netlist of the current
# RTL against one reference, with the job of eqcheck.yaml.in
define rtl_equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/reference.v
	cp $(2).boxes $(1)/inputs/reference.v.boxes
	cp $(RTL_EQUIV_DIR)/synth/netlist.v $(1)/inputs/netlist.v
	cp -r $(RTL_EQUIV_DIR)/synth/stages $(1)/inputs/stages
	sed -e 's|@TOP@|hussar_feq|g' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log || tail -5 run.log; \
	    [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' run.log
endef

.PHONY: rtl-equivalence
rtl-equivalence:
	command -v git > /dev/null || { echo "git is not installed"; exit 1; }
	git rev-parse --quiet --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null \
	    || { echo "release commit $(RELEASE_COMMIT) is not in this repository"; exit 1; }
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/release $(RTL_EQUIV_DIR)/current $(RTL_EQUIV_DIR)/synth
	git archive --format=tar -o $(RTL_EQUIV_DIR)/release.tar $(RELEASE_COMMIT) rtl
	tar -xf $(RTL_EQUIV_DIR)/release.tar -C $(RTL_EQUIV_DIR)/release
	cp -r rtl $(RTL_EQUIV_DIR)/current/rtl
	patch -p1 -d $(RTL_EQUIV_DIR)/current < $(abspath $(RTL_EQUIV_BASE_PATCH))
	$(if $(RTL_EQUIV_PATCH),patch -p1 -d $(RTL_EQUIV_DIR)/current < $(abspath $(RTL_EQUIV_PATCH)))

	$(call rtl_reference,$(RTL_EQUIV_DIR)/release.v,$(RTL_EQUIV_DIR)/release/rtl)
	$(call rtl_reference,$(RTL_EQUIV_DIR)/current.v,$(RTL_EQUIV_DIR)/current/rtl)

	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(TOOL_THREADS) \
	    $(SYNTH_EXE) tools/release_equivalence.tcl $(RTL_EQUIV_DIR)/synth $(RTL_EQUIV_DIR)/current/rtl/*.v \
	    > $(RTL_EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(RTL_EQUIV_DIR)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(RTL_EQUIV_DIR)/synth/synth.log

	$(call rtl_equivalence_job,$(RTL_EQUIV_DIR)/against_current,$(RTL_EQUIV_DIR)/current.v)
	$(call rtl_equivalence_job,$(RTL_EQUIV_DIR)/against_release,$(RTL_EQUIV_DIR)/release.v)
	@echo "rtl-equivalence: the two-lane RTL without the idle flush's clear equals release $(RELEASE_COMMIT)'s"

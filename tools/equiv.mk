# =============================================================================
# equiv.mk: equivalence of the netlists and the RTL
# =============================================================================
# Included by tools.mk, after the synthesis rule.

EQUIV_JOB      = tools/equiv_job.yaml
EQUIV_BUDGET_S ?= 1200

EQUIV_CLOCKS  := $(shell python3 -c "import json; \
                   print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))")

# every cell library of synthesis, in its order, and the SRAM last
EQUIV_LIBS     = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                   $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
                 $(SYNTH_MACRO_LIB)

quoted_list    = $$(printf "'%s', " $(1) | sed 's/, $$//')

# =============================================================================
# Reference, job and proof
# =============================================================================
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so every input is copied into in/ below the job.

# $(call equiv_reference,DIR,EXTRA_OPTIONS)
define equiv_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	TMPDIR=/tmp $(SYNTHESIZER) ref --top $(DESIGN) -G LANES=$(LANES) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) $(2) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
endef

# $(call equiv_job,DIR,EXTRA_LINES)
define equiv_job
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    $(EQUIV_JOB) > $(1)/job.yaml.new
	$(if $(2),printf '%s\n' $(2) >> $(1)/job.yaml.new)
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec | while read -r need; do \
	  grep -qxF "$$need" $(1)/job.yaml.new || { echo "equiv: the job lacks '$$need'" >&2; exit 1; }; \
	done
	mv $(1)/job.yaml.new $(1)/job.yaml
endef

# Only exit status 0 passes. A difference gives 1, and a search that runs out
# of its budget gives 2. The run starts in the resolved folder, since the
# build folder can lie behind a symbolic link.
# $(call equiv_proof,DIR)
define equiv_proof
	rm -f $(1)/equiv.pass
	cd $$(readlink -f $(1)) && { \
	  $(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Found difference\|Verdict' eqcheck.out; \
	  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; }
	touch $(1)/equiv.pass
endef

# =============================================================================
# Synthesized netlist
# =============================================================================

EQUIV_DIR      = $(BUILD)/equiv
EQUIV_INPUTS   = $(EQUIV_DIR)/job.yaml
EQUIV_PASS     = $(EQUIV_DIR)/equiv.pass

$(EQUIV_INPUTS): $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/equiv.mk
	$(call equiv_reference,$(EQUIV_DIR),)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	$(call equiv_job,$(EQUIV_DIR),)

$(EQUIV_PASS): $(EQUIV_INPUTS)
	$(call equiv_proof,$(EQUIV_DIR))

# =============================================================================
# Layout netlist
# =============================================================================
# The netlist that the layout flow writes last, with scan flops, stitched
# chains, lockup latches, repair buffers and physical cells. scan_en is held
# low, so the chains and the gates' test pins drop out of the function. The
# scan outputs, which carry the chains' last registers, are taken off the
# reference and off the copy. Cells that no Liberty file defines are dropped
# from the copy only when none of their pins is connected.

EQUIV_FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
EQUIV_FINAL_DIR      = $(LAYOUT_DIR)/equiv_final
EQUIV_FINAL_STAMP    = $(LAYOUT_DIR)/equiv_final.stamp
EQUIV_FINAL_INPUTS   = $(EQUIV_FINAL_DIR)/job.yaml
EQUIV_FINAL_PASS     = $(EQUIV_FINAL_DIR)/equiv.pass
EQUIV_SCAN_OUTPUTS  := scan_out
EQUIV_SCAN_HELD     := 'constants: {scan_en: 0}'
# latches of the scan_en tree, which pass the held enable
EQUIV_SCAN_LATCHES  := scan_enable_fall_*_latch

# The netlist can be named on the command line, so the stamp holds its path
# as well as its content.
$(EQUIV_FINAL_STAMP): $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) \
	  tools/equiv.mk tools/equiv_netlist.py,LANES=$(LANES) $(abspath $(EQUIV_FINAL_NETLIST)))

$(EQUIV_FINAL_INPUTS): $(EQUIV_FINAL_STAMP)
	$(call equiv_reference,$(EQUIV_FINAL_DIR),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	python3 tools/equiv_netlist.py $(EQUIV_FINAL_NETLIST) -o $(EQUIV_FINAL_DIR)/in/net.v \
	  --top $(DESIGN) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  $(addprefix --transparent-latch ,'$(EQUIV_SCAN_LATCHES)') $(addprefix --lib ,$(EQUIV_LIBS))
	$(call equiv_job,$(EQUIV_FINAL_DIR),$(EQUIV_SCAN_HELD))

$(EQUIV_FINAL_PASS): $(EQUIV_FINAL_INPUTS)
	$(call equiv_proof,$(EQUIV_FINAL_DIR))

# =============================================================================
# ECO netlist against its start netlist
# =============================================================================
# An ECO's final netlist against the final netlist of the layout it started
# from, both prepared as for equiv_final, with the pins that EQUIV_RELEASE_TIES
# names held low in the ECO's copy so that its change drops out. Both are
# netlists, so the job has no synthesis hints.

EQUIV_RELEASE_REFERENCE ?=
EQUIV_RELEASE_TIES      ?=
EQUIV_RELEASE_DIR        = $(LAYOUT_DIR)/equiv_release
EQUIV_RELEASE_PREPARE    = python3 tools/equiv_netlist.py --top $(DESIGN) \
                           $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
                           $(addprefix --transparent-latch ,'$(EQUIV_SCAN_LATCHES)') \
                           $(addprefix --lib ,$(EQUIV_LIBS))

.PHONY: equiv_release
equiv_release: $(EQUIV_RELEASE_DIR)/equiv.pass

$(EQUIV_RELEASE_DIR)/job.yaml: $(LAYOUT_DIR)/final.v $(EQUIV_RELEASE_REFERENCE) $(EQUIV_JOB) \
                               tools/equiv.mk tools/equiv_netlist.py
	@test -n "$(EQUIV_RELEASE_REFERENCE)" || { echo "equiv_release: no start netlist for GRADE=$(GRADE)"; exit 1; }
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/in
	$(EQUIV_RELEASE_PREPARE) $(EQUIV_RELEASE_REFERENCE) -o $(EQUIV_RELEASE_DIR)/in/ref.v
	$(EQUIV_RELEASE_PREPARE) $(addprefix --tie-low ,$(EQUIV_RELEASE_TIES)) \
	  $(LAYOUT_DIR)/final.v -o $(EQUIV_RELEASE_DIR)/in/net.v
	echo '/* no boxes beyond the Liberty macros */' > $(EQUIV_RELEASE_DIR)/in/ref.v.boxes
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    -e '/^hints:/d' $(EQUIV_JOB) > $@.new
	printf '%s\n' $(EQUIV_SCAN_HELD) >> $@.new
	mv $@.new $@

$(EQUIV_RELEASE_DIR)/equiv.pass: $(EQUIV_RELEASE_DIR)/job.yaml
	$(call equiv_proof,$(EQUIV_RELEASE_DIR))

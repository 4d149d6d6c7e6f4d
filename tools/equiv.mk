# =============================================================================
# equiv.mk: equivalence of the synthesized netlist and the RTL
# =============================================================================
# Included by tools.mk, after the synthesis rule.

EQUIV_DIR      = $(BUILD)/equiv
EQUIV_INPUTS   = $(EQUIV_DIR)/job.yaml
EQUIV_PASS     = $(EQUIV_DIR)/equiv.pass
EQUIV_JOB      = tools/equiv_job.yaml
EQUIV_BUDGET_S ?= 1200

EQUIV_CLOCKS  := $(shell python3 -c "import json; \
                   print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")

# every cell library of synthesis, in its order, and the SRAM last
EQUIV_LIBS     = $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                   $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
                 $(SYNTH_MACRO_LIB)

quoted_list    = $$(printf "'%s', " $(1) | sed 's/, $$//')

# =============================================================================
# Reference, inputs and job
# =============================================================================
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so every input is copied into in/ below the job.

$(EQUIV_INPUTS): $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/equiv.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	TMPDIR=/tmp $(SYNTHESIZER) ref --top $(DESIGN) -G LANES=$(LANES) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    $(EQUIV_JOB) > $@.new
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/in/hints/hints.lec | while read -r need; do \
	  grep -qxF "$$need" $@.new || { echo "equiv: the job lacks '$$need'" >&2; exit 1; }; \
	done
	mv $@.new $@

# =============================================================================
# Proof
# =============================================================================
# Only exit status 0 passes. A difference gives 1, and a search that runs out
# of its budget gives 2. The run starts in the resolved folder, since the
# build folder can lie behind a symbolic link.

$(EQUIV_PASS): $(EQUIV_INPUTS)
	rm -f $@
	cd $$(readlink -f $(EQUIV_DIR)) && { \
	  $(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Found difference\|Verdict' eqcheck.out; \
	  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; }
	touch $@

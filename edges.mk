# =============================================================================
# edges.mk: SRAM clock edges in the bench's netlist runs
# =============================================================================

ifeq ($(strip $(netlist_run)),)
$(error edges.mk needs tools/sim.mk, so include it after checks.mk)
endif

.PHONY: bank_edges

# =============================================================================
# Inputs
# =============================================================================

# Both netlists of the layout unless others are given. Each run folder takes
# the netlist's file name, so two netlists of one name cannot go together.
BANK_EDGES_NETLISTS ?= $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
BANK_EDGES_DIR      ?= $(BUILD)/bank_edges
BANK_EDGES_JOBS     ?= 4
# seconds a run may take, about six times the longest (arith)
BANK_EDGES_TIMEOUT  ?= 900

# the sixteen SRAMs of the specification, section 10
BANK_EDGES_MIN_BANKS := 16

BANK_EDGES_BENCH     := skipper_dcp_tb
BANK_EDGES_CHECKER   := tests/bank_edges/bank_edge_checker.sv
BANK_EDGES_CELLS      = $(BANK_EDGES_DIR)/cells.v
BANK_EDGES_MACROS     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")
BANK_EDGES_PERIOD_NS  = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")

# every run of the bench's list, named by its test
BANK_EDGES_ALL_TESTS  = $(shell python3 -c "import json; \
                          print(' '.join(args.split()[0].removeprefix('+test=') \
                                for args in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
BANK_EDGES_TESTS     ?= $(BANK_EDGES_ALL_TESTS)

# $(call bank_edges_plusargs,TEST)
bank_edges_plusargs   = $(shell python3 -c "import json; \
                          print(next(args for args in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs'] \
                                     if args.split()[0] == '+test=$(1)'))")

bank_edges_label      = $(basename $(notdir $(1)))
BANK_EDGES_LABELS     = $(foreach netlist,$(BANK_EDGES_NETLISTS),$(call bank_edges_label,$(netlist)))
BANK_EDGES_LOGS       = $(foreach label,$(BANK_EDGES_LABELS),\
                          $(foreach test,$(BANK_EDGES_TESTS),$(BANK_EDGES_DIR)/$(label)/$(test).log))

# =============================================================================
# Runs
# =============================================================================

BANK_EDGES_RUN_ARGS = $(call bank_edges_plusargs,$(*F)) +period_ns=$(BANK_EDGES_PERIOD_NS)

# Each run leaves its exit status and wall time beside its log, and a run
# that fails or times out still leaves both for the judgement.
$(BANK_EDGES_DIR)/%.log: FORCE
	@start=$$(date +%s); \
	timeout $(BANK_EDGES_TIMEOUT) $(call netlist_run,$(@D)/files.f,$(BANK_EDGES_BENCH),$(BANK_EDGES_RUN_ARGS)) \
	  > $@ 2>&1; \
	status=$$?; \
	echo "exit $$status seconds $$(($$(date +%s) - start))" > $(basename $@).status; \
	echo "bank_edges: $(*D) $(*F): exit status $$status, log $@"

# =============================================================================
# Judgement
# =============================================================================

# The netlists are read, never made, so that the check cannot start a
# synthesis or layout run. A missing netlist fails in the judgement.
bank_edges:
	@test $(words $(BANK_EDGES_LABELS)) -eq $(words $(sort $(BANK_EDGES_LABELS))) \
	  || { echo "bank_edges: two netlists share a file name: $(BANK_EDGES_NETLISTS)"; \
	       echo "bank_edges: FAIL"; exit 1; }
	rm -rf $(addprefix $(BANK_EDGES_DIR)/,$(BANK_EDGES_LABELS)) $(BANK_EDGES_DIR)/bank_edges.rpt
	@mkdir -p $(BANK_EDGES_DIR)
	python3 scripts/idle_power.py cells --kit-dir $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --out $(BANK_EDGES_CELLS) || { echo "bank_edges: FAIL"; exit 1; }
	@$(foreach netlist,$(BANK_EDGES_NETLISTS),\
	  mkdir -p $(BANK_EDGES_DIR)/$(call bank_edges_label,$(netlist)) && \
	  printf '%s\n' $(abspath tb/skipper_dcp_tb.sv tb/fakeram_256x128.sv $(BANK_EDGES_CELLS) \
	                          $(netlist) $(BANK_EDGES_CHECKER)) \
	    > $(BANK_EDGES_DIR)/$(call bank_edges_label,$(netlist))/files.f;)
	-$(MAKE) --no-print-directory -j $(BANK_EDGES_JOBS) $(BANK_EDGES_LOGS)
	python3 scripts/bank_edges.py --dir $(BANK_EDGES_DIR) $(addprefix --netlist ,$(BANK_EDGES_NETLISTS)) \
	  $(addprefix --test ,$(BANK_EDGES_TESTS)) --bench-tests $(words $(BANK_EDGES_ALL_TESTS)) \
	  $(addprefix --macro ,$(BANK_EDGES_MACROS)) --min-banks $(BANK_EDGES_MIN_BANKS) \
	  > $(BANK_EDGES_DIR)/bank_edges.rpt; \
	  status=$$?; cat $(BANK_EDGES_DIR)/bank_edges.rpt; exit $$status

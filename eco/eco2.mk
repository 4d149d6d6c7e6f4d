# =============================================================================
# eco2.mk: saturation status on release 2.1's final database
# =============================================================================

# Release 2.3's layout, built with GRADE=lpeco2 at commit 1d2f856, where the
# Makefile includes this file. The Makefile no longer includes it, since the
# level is now laid out by a full run.

# The ECO starts from the final database of release 2.1, which make builds
# with GRADE=lp from committed files, and writes everything after it into
# the level's own build folder. Release 2.1's floorplan, placement and tree
# stand for this level's, since the ECO keeps them.
START_BUILD   := build/$(DESIGN)_lp-lanes$(LANES)
START_RESULTS := $(abspath $(START_BUILD))/flow/results/asap7/$(DESIGN)/base
START_DEF     := $(START_BUILD)/final.def

FLOORPLAN_DEF := $(START_BUILD)/floorplan.def
PLACE_DEF     := $(START_BUILD)/placed.def
CTS_DEF       := $(START_BUILD)/cts.def
GRT_DEF       := $(START_BUILD)/grt.def
ROUTED_DEF    := $(START_BUILD)/routed.def
ECO_DEF       := $(START_BUILD)/eco.def

$(FLOORPLAN_DEF) $(PLACE_DEF) $(CTS_DEF) $(GRT_DEF) $(ROUTED_DEF) $(ECO_DEF) $(START_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=lp $@

ECO2_INPUTS   := eco/eco2.tcl eco/eco2.mk flow/config.mk flow/final.tcl $(MODE_SDCS) tools/tools.mk
ECO2_SETTINGS  = $(ECO_SETTINGS) $(FINAL_SETTINGS) SCAN_ENABLE_MAX_FANOUT=$(SCAN_ENABLE_MAX_FANOUT)

$(BUILD)/eco2.stamp: $(START_DEF) FORCE
	$(call write_stamp,$(START_DEF) $(ECO2_INPUTS),THREADS=$(THREADS) $(ECO2_SETTINGS) $(GRADE_SETTINGS))

# The ECO, then the flow's final report and GDS merge on its own results.
# The level's own synthesis does not feed the ECO, but sign-off compares
# the final netlist with it, so it is made first.
$(FINAL_DEF): $(BUILD)/eco2.stamp | $(SYNTH_NETLIST)
	rm -rf $(FLOW_WORK)
	rm -f $(FINAL_DEF) $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final_physical.v \
	  $(BUILD)/final.sdc $(BUILD)/final_*.spef $(BUILD)/final_drc.rpt $(BUILD)/final.rpt
	mkdir -p $(FLOW_RESULTS)
	cp $(START_RESULTS)/6_final.odb $(FLOW_RESULTS)/eco2_start.odb
	cp $(START_RESULTS)/6_final.sdc $(FLOW_RESULTS)/eco2_start.sdc
	cp $(START_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/eco2_start_chains.txt
	$(FLOW_RUN) $(ECO2_SETTINGS) RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	  ECO2_START_CHAINS=$(FLOW_RESULTS)/eco2_start_chains.txt \
	  > $(BUILD)/eco2.log 2>&1 || { tail -n 30 $(BUILD)/eco2.log; exit 1; }
	grep '^eco2: [0-9]* cells added\|^eco2: chain lengths\|^eco2: repaired' $(BUILD)/eco2.log
	cp $(FLOW_RESULTS)/eco2_start.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/eco2_start.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FINAL_SETTINGS) do-6_report
	$(FLOW_MAKE) $(FINAL_SETTINGS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final_physical.v $(BUILD)/final_physical.v
	cp $(FLOW_RESULTS)/6_final.sdc $(BUILD)/final.sdc
	for spef in $(FLOW_RESULTS)/6_final_*.spef; do \
	  cp $$spef $(BUILD)/final_$${spef##*/6_final_}; \
	done
	cp $(FLOW_REPORTS)/eco2_final_drc.rpt $(BUILD)/final_drc.rpt
	cp $(FLOW_LOGS)/6_report.log $(BUILD)/final.rpt
	cp $(FLOW_RESULTS)/6_final.def $@

.PHONY: floorplan place cts route eco final eco2
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
cts: $(CTS_DEF)
route: $(ROUTED_DEF)
eco: $(ECO_DEF)
final eco2: $(FINAL_DEF)

# The tree as built is release 2.1's; the new flops join it in the ECO and
# are judged on the routed layout by clock_tree_routed.
clock_tree: $(CTS_DEF)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  LAYOUT_IN=$(abspath $(CTS_DEF)) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	  MAX_INSERTION=$(CLOCK_TREE_MAX_INSERTION) MAX_SKEW=$(CLOCK_TREE_MAX_SKEW) \
	  > $(BUILD)/clock_tree.rpt 2>&1; status=$$?; \
	  $(call bank_gate_enable,$(FLOW_RUN),$(CTS_DEF),,$(BUILD)/clock_tree.rpt); \
	  grep '^clock_tree' $(BUILD)/clock_tree.rpt; \
	  test $$status -eq 0 && grep -q '^clock_tree: PASS' $(BUILD)/clock_tree.rpt

# =============================================================================
# Removed fill
# =============================================================================

# Sign-off's frozen placement check leaves fill out, so the fill that the
# ECO removed under its cells is recorded here. The committed record must
# equal the one that the build gives.
ECO2_REMOVED := runs/eco2_removed_fill.txt

.PHONY: eco2_removed eco2_removed_check
eco2_removed: $(FINAL_DEF)
	python3 scripts/eco_removed.py --removed $(FLOW_REPORTS)/eco2_removed.txt \
	  --start $(START_DEF) --out $(ECO2_REMOVED)

eco2_removed_check: $(FINAL_DEF)
	python3 scripts/eco_removed.py --removed $(FLOW_REPORTS)/eco2_removed.txt \
	  --start $(START_DEF) --out $(BUILD)/removed_fill.txt
	cmp $(BUILD)/removed_fill.txt $(ECO2_REMOVED)

# =============================================================================
# Comparison with release 2.1
# =============================================================================

# Release 2.1's final netlist against this level's, with the STATUS read of
# SATURATED held low, so that nothing beyond the change may differ.
EQUIV_RELEASE_REFERENCE := $(START_BUILD)/final.v
EQUIV_RELEASE_TIES      := eco2_read0_cell/A1 eco2_read1_cell/A1 eco2_read2_cell/A1 eco2_read3_cell/A1

$(START_BUILD)/final.v: $(START_DEF)

# The final netlist against the patched RTL, taken in two steps through the
# level's synthesized netlist, since the hints of a synthesis run do not
# describe a netlist that the ECO built (tools/equiv_eco.mk).
include tools/equiv_eco.mk

# the level's sources, which make writes at every call
.PHONY: rtl
rtl:
	@echo "rtl: $(REVISION_RTL) from $(REVISION_PATCH) and $(ECO2_PATCH)"

# CI of the level, after release 2.1's line has built its layout
.PHONY: ci_eco2
ci_eco2: bench xcheck synth final eco2_removed_check check_routed clock_wire vt_share_final \
         equiv equiv_final equiv_release

# ECO 2's routed layout with the cells that it added marked: the change in
# red, the spares in blue, new fill in yellow, kept under 200 KB.
MARKED_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: marked_picture
marked_picture: $(LAYOUT_DEF)
	@test "$(GRADE)" = lpeco2 || { echo "marked_picture: only GRADE=lpeco2 has added cells"; exit 1; }
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/marked_picture.py --def $(LAYOUT_DEF) --start-def $(START_DEF) \
	  $(addprefix --lef ,$(MARKED_LEFS)) --out $(LAYOUT_DIR)/marked.png
	convert $(LAYOUT_DIR)/marked.png -resize 640x -colors 64 PNG8:doc/images/routed_lp_eco2_added.png
	test $$(stat -c %s doc/images/routed_lp_eco2_added.png) -lt 204800

# =============================================================================
# Makefile: synthesis and layout of Skipper-DCP
# =============================================================================

DESIGN    := skipper_dcp
LANES     ?= 10
THREADS   ?= 8
BUILD     := build/$(DESIGN)-lanes$(LANES)

# the sources in the order that sign-off reads them
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif
SYNTH_SDC := constraints/func.sdc
FLOW_SDC  := constraints/func.sdc

SYNTH_DIR   := $(BUILD)/synth
SYNTH_STAMP := $(BUILD)/synth.stamp

include tools/tools.mk
include checks.mk
include power.mk

.PHONY: all synth floorplan place cts clock_tree route congestion_picture final check_floorplan timing picture FORCE
all: place

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and its settings. It is
# rewritten only when they change, so a stage is redone only then, whatever
# the files' times.
define write_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): FORCE
	$(call write_stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,\
	  LANES=$(LANES) "$(TOOL_VERSIONS)")

# =============================================================================
# Layout
# =============================================================================

FLOW_WORK    := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS)
# the netlist comes from synthesis, never from the flow's own
FLOW_KEEP     = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_RUN      = $(FLOW_MAKE) $(FLOW_TOOLS) run

FLOORPLAN_DEF := $(BUILD)/floorplan.def
PLACE_DEF     := $(BUILD)/placed.def

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/scan_swap.tcl $(FLOW_SDC) tools/tools.mk
PLACE_INPUTS     := flow/config.mk flow/place.tcl

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),THREADS=$(THREADS))

$(FLOORPLAN_DEF): $(BUILD)/floorplan.stamp
	$(FLOW_MAKE) clean_synth clean_floorplan clean_place
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) floorplan
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_floorplan_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/2_floorplan.odb LAYOUT_OUT=$(abspath $@)
	test -s $@

$(BUILD)/place.stamp: $(FLOORPLAN_DEF) FORCE
	$(call write_stamp,$(FLOORPLAN_DEF) $(PLACE_INPUTS),THREADS=$(THREADS))

$(PLACE_DEF): $(BUILD)/place.stamp
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) place
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_placed_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/3_place.odb LAYOUT_OUT=$(abspath $@)
	test -s $@

# clock tree and repair
CTS_DEF    := $(BUILD)/cts.def
CTS_INPUTS := flow/config.mk flow/pre_cts.tcl flow/cts.tcl $(FLOW_SDC) tools/tools.mk

cts: $(CTS_DEF)

$(BUILD)/cts.stamp: $(PLACE_DEF) FORCE
	$(call write_stamp,$(PLACE_DEF) $(CTS_INPUTS),THREADS=$(THREADS))

$(CTS_DEF): $(BUILD)/cts.stamp
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) cts
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_cts_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/4_cts.odb LAYOUT_OUT=$(abspath $@)
	test -s $@

# insertion delay and skew over every clk sink, and timing after the tree
CLOCK_TREE_MAX_INSERTION ?= 380
CLOCK_TREE_MAX_SKEW      ?= 60

clock_tree: $(CTS_DEF)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  LAYOUT_IN=$(abspath $(CTS_DEF)) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	  MAX_INSERTION=$(CLOCK_TREE_MAX_INSERTION) MAX_SKEW=$(CLOCK_TREE_MAX_SKEW) \
	  > $(BUILD)/clock_tree.rpt 2>&1; status=$$?; \
	  grep '^clock_tree' $(BUILD)/clock_tree.rpt; \
	  test $$status -eq 0 && grep -q '^clock_tree: PASS' $(BUILD)/clock_tree.rpt

# Global route on the clock-tree database. M8 and M9 stay with the supply
# mesh. The clock range M5 to M7 binds only clock nets that reach no register
# or macro clock pin, so leaf nets still use every layer. Timing is read as
# the tree's repair left it, so the stage skips the flow's own repair.
ROUTE_RPT      := $(BUILD)/route.rpt
GRT_DEF        := $(BUILD)/grt.def
ROUTE_INPUTS   := flow/config.mk flow/route.tcl $(FLOW_SDC) tools/tools.mk
ROUTE_SETTINGS  = MIN_CLK_ROUTING_LAYER=M5 MAX_ROUTING_LAYER=M7 \
                  SKIP_INCREMENTAL_REPAIR=1 SKIP_REPORT_METRICS=1 \
                  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl

route: $(ROUTE_RPT)

$(BUILD)/route.stamp: $(CTS_DEF) FORCE
	$(call write_stamp,$(CTS_DEF) $(ROUTE_INPUTS),THREADS=$(THREADS) $(ROUTE_SETTINGS))

$(ROUTE_RPT): $(BUILD)/route.stamp
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) $(ROUTE_SETTINGS) grt
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_grt_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/5_1_grt.odb LAYOUT_OUT=$(abspath $(GRT_DEF))
	cp $(FLOW_WORK)/logs/asap7/$(DESIGN)/base/5_1_grt.log $@
	grep '^route: .* WNS\|^route: overflow [a-z_]* ' $@

# Congestion map of the global route, kept under 200 KB. The open tool routes
# the DEF again to fill its heat map.
congestion_picture: $(ROUTE_RPT)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) $(PICTURE_TOOLS) $(ROUTE_SETTINGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/save_congestion.tcl RUN_LOG_NAME_STEM=congestion_picture \
	  LAYOUT_IN=$(abspath $(GRT_DEF)) IMAGE_OUT=$(abspath $(BUILD))/congestion.png \
	  HEATMAP_OUT=$(abspath $(BUILD))/congestion.csv
	convert $(BUILD)/congestion.png -resize 640x -colors 64 PNG8:doc/images/congestion.png
	test $$(stat -c %s doc/images/congestion.png) -lt 204800

# the final views follow
final:
	@echo "$@: not in the flow yet" >&2
	@exit 1

# =============================================================================
# Reports
# =============================================================================

# floorplan targets on the floorplan and, once there, the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
                  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --chains unstitched

check_floorplan: $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF) --stage floorplan
	$(if $(wildcard $(PLACE_DEF)),$(CHECK_FLOORPLAN) --def $(PLACE_DEF) --stage place)

# setup and hold at the slow corner on the placed layout
timing: $(PLACE_DEF)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_placed \
	  LAYOUT_IN=$(abspath $(PLACE_DEF)) TIMING_SDC=$(abspath $(FLOW_SDC)) > $(BUILD)/timing_placed.rpt
	grep -A2 'worst slack\|tns' $(BUILD)/timing_placed.rpt
	! grep -q 'Error' $(BUILD)/timing_placed.rpt

# legal placement and connected supplies
check_layout: $(PLACE_DEF)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  LAYOUT_IN=$(abspath $(PLACE_DEF)) > $(BUILD)/check_layout.log 2>&1 \
	  || { tail -n 20 $(BUILD)/check_layout.log; exit 1; }
	grep -q '^check_layout: placement legal' $(BUILD)/check_layout.log
	tail -n 3 $(BUILD)/check_layout.log

picture: $(PLACE_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) $(PICTURE_TOOLS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=picture \
	  LAYOUT_IN=$(abspath $(PLACE_DEF)) IMAGE_OUT=$(CURDIR)/doc/images/placed.png
	test -s doc/images/placed.png

# =============================================================================
# Tests
# =============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS   ?= 8

.PHONY: test ci model_test bench early check_layout
model_test:
	python3 -m pytest -q model/tests

# testbench, mutants and the locked limits; coverage joins at RTL freeze
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/bench

# constraints and taps on the placed layout
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early

# synthesized netlist against the RTL
.PHONY: equiv
equiv: $(EQUIV_PASS)

test ci: model_test bench xcheck place check_floorplan check_layout timing early cts clock_tree route vt_share equiv

FORCE:

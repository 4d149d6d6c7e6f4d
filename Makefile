# =============================================================================
# Makefile: synthesis and layout of Skipper-DCP
# =============================================================================

DESIGN    := skipper_dcp
LANES     ?= 10
THREADS   ?= 8

# =============================================================================
# Grades
# =============================================================================

# GRADE=1350 is release 1.1 at 740.7 ps. GRADE=1500 runs clk at 666.6 ps on
# the same outline and pins, with its own build folder, sources list and
# sign-off configuration. Every grade setting below defaults to the release's
# value, so the release rebuilds unchanged.
GRADE ?= 1350

# Flow settings of the 1.5 GHz grade, all off in release 1.1: the lanes
# fenced at the ends of the center band for global placement, the clock
# layer range on every clock net above the leaves, and added supply straps in
# the center band (runs/grade_levers.rst). Its routed repair keeps 5 ps of
# setup at the slow corner and 5 ps of hold at the fast one.
GRADE_1500_SETTINGS := LANE_FENCE=1 CLOCK_TRUNK_RANGE=1 PDN_CENTER_STRAPS=1

# GRADE=lp is the low-power revision of release 1.1: the same period,
# outline, pins and grid, with a clock gate ahead of each SRAM's clock pin
# from the patch in revision/. The bank gates are set to a stronger cell
# before the tree, and the trunk keeps its layer range. The routed repair
# reads the routed wires before the constraints and keeps 5 ps of setup and
# 8 ps of hold, since its extraction reads hold up to 3 ps better than
# sign-off's (runs/bank_gate_closure.rst). The west and east scan_en regions
# take roots of their own, since the single trunk left their inputs 331 ps
# slew at SS against 320 (runs/port_faults.rst).
GRADE_LP_SETTINGS := CLOCK_TRUNK_RANGE=1 BANK_GATE_CELL=ICGx4_ASAP7_75t_L ECO_EXTRACT_FIRST=1 \
                     SCAN_ENABLE_REGION_ROOTS=1

# GRADE=1500lp is release 2.0 with the bank gates of release 2.1: release
# 2.0's period, outline, pins, grid and flow settings, release 2.1's bank-gate
# step and repair order. At 666.6 ps the gates take their enable from the
# channel register (revision/bank_enable.patch, on top of release 2.1's
# patch). BANK_ENABLE=strobe leaves that patch out and builds in a folder of
# its own, for the trial of release 2.1's enable at this period. The routed
# repair may also buffer ahead of the center scan_en latch and split the
# center region's scan_en buffer, both kept from repair otherwise, since at
# this period they missed hold at FF and the slew limit
# (runs/grade_1500_lp.rst).
GRADE_1500_LP_SETTINGS := $(GRADE_1500_SETTINGS) BANK_GATE_CELL=ICGx4_ASAP7_75t_L ECO_EXTRACT_FIRST=1 \
                          ECO_HOLD_KEPT_MARGIN=15 ECO_SCAN_ENABLE_FANOUT=16
BANK_ENABLE ?= register

# GRADE=lpeco2 is release 2.1 with the saturation status of
# eco/saturation.patch on top of release 2.1's patch, laid out by a full run
# with release 2.1's settings and margins in a build folder of its own.
GRADE_LP_ECO2_SETTINGS := $(GRADE_LP_SETTINGS)

ifeq ($(GRADE),1350)
GRADE_TAG      :=
CORE_PERIOD_PS := 740.7
DESIGN_JSON    := design.json
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS)
else ifeq ($(GRADE),1500)
GRADE_TAG      := _1500
CORE_PERIOD_PS := 666.6
DESIGN_JSON    := design_1500.json
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(GRADE_1500_SETTINGS)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
else ifeq ($(GRADE),lp)
GRADE_TAG      := _lp
CORE_PERIOD_PS := 740.7
DESIGN_JSON    := design_lp.json
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(GRADE_LP_SETTINGS)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
else ifeq ($(GRADE),1500lp)
GRADE_TAG      := _1500_lp
CORE_PERIOD_PS := 666.6
DESIGN_JSON    := design_1500_lp.json
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(GRADE_1500_LP_SETTINGS)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
else ifeq ($(GRADE),lpeco2)
GRADE_TAG      := _lp_eco2
CORE_PERIOD_PS := 740.7
DESIGN_JSON    := design_lp_eco2.json
GRADE_SETTINGS := CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(GRADE_LP_ECO2_SETTINGS)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
else
$(error GRADE is $(GRADE), not 1350, 1500, lp, 1500lp or lpeco2)
endif

ifeq ($(BANK_ENABLE),register)
BANK_ENABLE_TAG :=
else ifeq ($(BANK_ENABLE)$(GRADE),strobe1500lp)
BANK_ENABLE_TAG := _strobe
else
$(error BANK_ENABLE is $(BANK_ENABLE), not register, or strobe with GRADE=1500lp)
endif

# The constraints take the core period from the environment. It goes into
# every stamp too, so that a period given on the command line redoes the
# stages that read it.
export CORE_PERIOD_PS

BUILD := build/$(DESIGN)$(GRADE_TAG)$(BANK_ENABLE_TAG)-lanes$(LANES)

# The layout that the routed checks, views, sign-off and hand-off read. At
# 1.35 GHz that is ECO 1 on the release 1.0 database, or that database itself
# with LAYOUT=base. The 1.5 GHz grade has only its own final layout. Each has
# a build folder and a sign-off configuration of its own.
ifeq ($(GRADE),1500)
LAYOUT := grade1500
LAYOUT_DIR := $(BUILD)
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)_1500.toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)_1500
else ifeq ($(GRADE),lp)
LAYOUT := lp
LAYOUT_DIR := $(BUILD)
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp.toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)_lp
else ifeq ($(GRADE),1500lp)
LAYOUT := 1500_lp
LAYOUT_DIR := $(BUILD)
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)_1500_lp.toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)_1500_lp
else ifeq ($(GRADE),lpeco2)
LAYOUT := lp_eco2
LAYOUT_DIR := $(BUILD)
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_eco2.toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)_lp_eco2
else
LAYOUT ?= eco1
ifeq ($(LAYOUT),base)
LAYOUT_DIR := $(BUILD)
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_TAG).toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)
else ifeq ($(LAYOUT),eco1)
LAYOUT_DIR := $(BUILD)-eco1
LAYOUT_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml
LAYOUT_SIGNOFF_NAME   := $(DESIGN)-eco1
else
$(error LAYOUT is $(LAYOUT), not base or eco1)
endif
endif
LAYOUT_DEF := $(LAYOUT_DIR)/final.def

# The revision's sources are a copy of rtl/ with its patch applied, in the
# build folder that design_lp.json names. The copy is brought up to date
# before any rule runs, and a file is rewritten only when its text changes.
REVISION_PATCH := revision/bank_gates.patch
ifeq ($(GRADE),lp)
REVISION_RTL    := $(BUILD)/rtl
REVISION_STATUS := $(shell scripts/revision_rtl.sh rtl $(REVISION_PATCH) $(REVISION_RTL) >&2 && echo ok)
ifneq ($(REVISION_STATUS),ok)
$(error $(REVISION_PATCH) does not apply to rtl/)
endif
endif

# The low-power 1.5 GHz grade applies the enable patch to release 2.1's copy,
# kept in rtl_lp beside its own.
ENABLE_PATCH := revision/bank_enable.patch
ifeq ($(GRADE),1500lp)
REVISION_RTL    := $(BUILD)/rtl
REVISION_STATUS := $(shell scripts/revision_rtl.sh rtl $(REVISION_PATCH) \
                     $(if $(BANK_ENABLE_TAG),$(REVISION_RTL),$(BUILD)/rtl_lp) >&2 && echo ok)
ifeq ($(REVISION_STATUS)$(BANK_ENABLE_TAG),ok)
REVISION_STATUS := $(shell scripts/revision_rtl.sh $(BUILD)/rtl_lp $(ENABLE_PATCH) $(REVISION_RTL) >&2 && echo ok)
endif
ifneq ($(REVISION_STATUS),ok)
$(error $(REVISION_PATCH) or $(ENABLE_PATCH) does not apply)
endif
endif

# ECO 2 applies its patch to release 2.1's copy in the same way.
ECO2_PATCH := eco/saturation.patch
ifeq ($(GRADE),lpeco2)
REVISION_RTL    := $(BUILD)/rtl
REVISION_STATUS := $(shell scripts/revision_rtl.sh rtl $(REVISION_PATCH) $(BUILD)/rtl_lp >&2 && echo ok)
ifeq ($(REVISION_STATUS),ok)
REVISION_STATUS := $(shell scripts/revision_rtl.sh $(BUILD)/rtl_lp $(ECO2_PATCH) $(REVISION_RTL) >&2 && echo ok)
endif
ifneq ($(REVISION_STATUS),ok)
$(error $(REVISION_PATCH) or $(ECO2_PATCH) does not apply)
endif
endif

# the sources in the order that sign-off reads them
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
ifneq ($(BANK_ENABLE_TAG),)
RTL_FILES := $(patsubst build/$(DESIGN)$(GRADE_TAG)-lanes$(LANES)/rtl/%,$(REVISION_RTL)/%,$(RTL_FILES))
endif
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) names no RTL files)
endif
ifneq ($(words $(wildcard $(RTL_FILES))),$(words $(RTL_FILES)))
$(error $(DESIGN_JSON) names missing files: $(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES)))
endif
SYNTH_SDC := constraints/func.sdc
FLOW_SDC  := constraints/func.sdc

SYNTH_DIR   := $(BUILD)/synth
SYNTH_STAMP := $(BUILD)/synth.stamp

include tools/tools.mk
include checks.mk
include views.mk
include power.mk
include edges.mk

.PHONY: all synth floorplan place cts clock_tree route congestion_picture eco final check_floorplan \
        timing picture routed_picture check_routed FORCE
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
	  LANES=$(LANES) "$(TOOL_VERSIONS)" $(GRADE_SETTINGS))

# =============================================================================
# Layout
# =============================================================================

FLOW_WORK    := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS) $(GRADE_SETTINGS)
# the netlist comes from synthesis, never from the flow's own
FLOW_KEEP     = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_RUN      = $(FLOW_MAKE) $(FLOW_TOOLS) run

FLOORPLAN_DEF := $(BUILD)/floorplan.def
PLACE_DEF     := $(BUILD)/placed.def

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                    flow/scan_swap.tcl $(FLOW_SDC) tools/tools.mk
PLACE_INPUTS     := flow/config.mk flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
                    flow/lift_lane_fence.tcl flow/bank_gates.tcl

floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),THREADS=$(THREADS) $(GRADE_SETTINGS))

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
	$(call write_stamp,$(FLOORPLAN_DEF) $(PLACE_INPUTS),THREADS=$(THREADS) $(GRADE_SETTINGS))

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
	$(call write_stamp,$(PLACE_DEF) $(CTS_INPUTS),THREADS=$(THREADS) $(GRADE_SETTINGS))

$(CTS_DEF): $(BUILD)/cts.stamp
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) cts
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_cts_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/4_cts.odb LAYOUT_OUT=$(abspath $@)
	test -s $@

# insertion delay and skew over every clk sink, and timing after the tree
CLOCK_TREE_MAX_INSERTION ?= 380
CLOCK_TREE_MAX_SKEW      ?= 60

# With the enable from the channel register, the bank gates' enable setup at
# SS and hold at FF follow the tree offset, so each is listed at both corners,
# one session a corner, in the same report. $(call bank_gate_enable,RUN,DEF,SPEF_PREFIX,REPORT)
ifneq ($(filter 1500lp lpeco2,$(GRADE)),)
BANK_GATE_CORNERS := slow fast
bank_gate_enable = for corner in $(BANK_GATE_CORNERS); do \
	  $(1) RUN_SCRIPT=$(CURDIR)/scripts/bank_gate_enable.tcl RUN_LOG_NAME_STEM=bank_gate_enable_$$corner \
	    LAYOUT_IN=$(abspath $(2)) TIMING_SDC=$(abspath $(FLOW_SDC)) TIMING_CORNER=$$corner \
	    $(if $(3),TIMING_SPEF=$(abspath $(3))$$corner.spef) > $(4).$$corner 2>&1; \
	  corner_status=$$?; cat $(4).$$corner >> $(4); rm -f $(4).$$corner; \
	  grep -qx 'bank_gate_enable: PASS' $(4) && test $$corner_status -eq 0 || status=1; \
	  sed -i 's/^bank_gate_enable: PASS$$/bank_gate_enable: PASS ('$$corner')/' $(4); \
	done; grep '^bank_gate_enable' $(4)
endif

clock_tree: $(CTS_DEF)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	  LAYOUT_IN=$(abspath $(CTS_DEF)) TIMING_SDC=$(abspath $(FLOW_SDC)) \
	  MAX_INSERTION=$(CLOCK_TREE_MAX_INSERTION) MAX_SKEW=$(CLOCK_TREE_MAX_SKEW) \
	  > $(BUILD)/clock_tree.rpt 2>&1; status=$$?; \
	  $(if $(bank_gate_enable),$(call bank_gate_enable,$(FLOW_RUN),$(CTS_DEF),,$(BUILD)/clock_tree.rpt);) \
	  grep '^clock_tree' $(BUILD)/clock_tree.rpt; \
	  test $$status -eq 0 && grep -q '^clock_tree: PASS' $(BUILD)/clock_tree.rpt

# =============================================================================
# Routing
# =============================================================================

# Global route on the clock-tree database. M8 and M9 stay with the supply
# mesh. The clock range M5 to M7 binds only clock nets that reach no register
# or macro clock pin, so leaf nets still use every layer. CLOCK_TRUNK_RANGE=1
# also gives it to the nets that feed clock gates. Timing is read as the
# tree's repair left it, so the stage skips the flow's own repair.
# Only the stage's own results are removed, so that later stages keep theirs
# while the global route comes out the same.
GRT_RPT       := $(BUILD)/grt.rpt
GRT_DEF       := $(BUILD)/grt.def
GRT_INPUTS    := flow/config.mk flow/clock_trunk.tcl flow/route.tcl $(FLOW_SDC) tools/tools.mk \
                 $(ECO_NET_LAYERS_HOOK)
GRT_SETTINGS   = MIN_CLK_ROUTING_LAYER=M5 MAX_ROUTING_LAYER=M7 \
                 SKIP_INCREMENTAL_REPAIR=1 SKIP_REPORT_METRICS=1 \
                 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/clock_trunk.tcl \
                 ECO_NET_LAYERS_HOOK=$(abspath $(ECO_NET_LAYERS_HOOK)) \
                 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl

$(BUILD)/grt.stamp: $(CTS_DEF) FORCE
	$(call write_stamp,$(CTS_DEF) $(GRT_INPUTS),THREADS=$(THREADS) $(GRT_SETTINGS) $(GRADE_SETTINGS))

$(GRT_DEF): $(BUILD)/grt.stamp
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/route.guide \
	  $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FLOW_KEEP) $(GRT_SETTINGS) grt
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_grt_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/5_1_grt.odb LAYOUT_OUT=$(abspath $@)
	cp $(FLOW_LOGS)/5_1_grt.log $(GRT_RPT)
	grep '^route: .* WNS\|^route: overflow [a-z_]* ' $(GRT_RPT)

# Congestion map of the global route, kept under 200 KB. The open tool routes
# the DEF again to fill its heat map.
congestion_picture: $(GRT_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) $(PICTURE_TOOLS) $(GRT_SETTINGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/save_congestion.tcl RUN_LOG_NAME_STEM=congestion_picture \
	  LAYOUT_IN=$(abspath $(GRT_DEF)) IMAGE_OUT=$(abspath $(BUILD))/congestion.png \
	  HEATMAP_OUT=$(abspath $(BUILD))/congestion.csv
	convert $(BUILD)/congestion.png -resize 640x -colors 64 PNG8:doc/images/congestion.png
	test $$(stat -c %s doc/images/congestion.png) -lt 204800


# Detailed route along the global route's guides on the same layers, the
# router's antenna repair, then filler cells. The flow saves a database after
# each step (5_2_route, 5_3_fillcell). Violations that the router leaves are
# judged by check_routed, not here.
ROUTED_DEF    := $(BUILD)/routed.def
DRT_INPUTS    := flow/config.mk $(FLOW_SDC) tools/tools.mk
DRT_ARGS      := -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
DRT_SETTINGS   = DETAILED_ROUTE_ARGS="$(DRT_ARGS)" SKIP_REPORT_METRICS=1

route: $(ROUTED_DEF)

$(BUILD)/detail_route.stamp: $(GRT_DEF) FORCE
	$(call write_stamp,$(GRT_DEF) $(DRT_INPUTS),THREADS=$(THREADS) $(DRT_SETTINGS) $(GRADE_SETTINGS))

$(ROUTED_DEF): $(BUILD)/detail_route.stamp
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb \
	  $(FLOW_REPORTS)/5_route_drc.rpt
	$(FLOW_MAKE) $(FLOW_TOOLS) $(DRT_SETTINGS) do-5_2_route do-5_3_fillcell
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_routed_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/5_3_fillcell.odb LAYOUT_OUT=$(abspath $@)
	cat $(FLOW_LOGS)/5_2_route.log $(FLOW_LOGS)/5_3_fillcell.log > $(BUILD)/detail_route.rpt
	@echo "route: $$(grep -c 'violation type' $(FLOW_REPORTS)/5_route_drc.rpt) violations left by the router"

# =============================================================================
# ECO and final views
# =============================================================================

# Timing repair on the routed database with extracted wires, in both modes
# at both corners, since the flow before it times only the functional mode.
# A database that meets every margin passes through unchanged, so the stage
# always runs. Its result is the flow's 5_route, which the final views take.
MODES            := func shift
MODE_SDCS        := $(foreach mode,$(MODES),constraints/$(mode).sdc)
ECO_DEF          := $(BUILD)/eco.def
ECO_INPUTS       := flow/config.mk flow/eco.tcl $(MODE_SDCS) tools/tools.mk
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0
ECO_SETTINGS      = $(DRT_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
                    ECO_MODES="$(foreach mode,$(MODES),$(mode)=$(CURDIR)/constraints/$(mode).sdc)"

eco: $(ECO_DEF)

$(BUILD)/eco.stamp: $(ROUTED_DEF) FORCE
	$(call write_stamp,$(ROUTED_DEF) $(ECO_INPUTS),THREADS=$(THREADS) $(ECO_SETTINGS) $(GRADE_SETTINGS))

$(ECO_DEF): $(BUILD)/eco.stamp
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_REPORTS)/5_4_eco_drc.rpt
	$(FLOW_RUN) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW_MAKE) do-5_route.sdc
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_eco_def \
	  LAYOUT_IN=$(FLOW_RESULTS)/5_route.odb LAYOUT_OUT=$(abspath $@)
	cp $(FLOW_LOGS)/5_4_eco.log $(BUILD)/eco.rpt
	grep '^eco: ' $(BUILD)/eco.rpt

# Final views from the flow's last steps: global connections, DEF, netlists,
# extraction and the GDS merge. The flow's drop analysis is left out, since
# the platform gives M8 and M9 no resistance, and sign-off judges the drop.
FINAL_DEF      := $(BUILD)/final.def
FINAL_INPUTS   := flow/config.mk flow/final.tcl $(FLOW_SDC) tools/tools.mk
FINAL_SETTINGS  = SKIP_REPORT_METRICS=1 PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
                  POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final.tcl

final: $(FINAL_DEF)

$(BUILD)/final.stamp: $(ECO_DEF) FORCE
	$(call write_stamp,$(ECO_DEF) $(FINAL_INPUTS),THREADS=$(THREADS) $(FINAL_SETTINGS) $(GRADE_SETTINGS))

$(FINAL_DEF): $(BUILD)/final.stamp
	$(FLOW_MAKE) clean_finish
	rm -f $(FINAL_DEF) $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final_physical.v \
	  $(BUILD)/final.sdc $(BUILD)/final_*.spef $(BUILD)/final_drc.rpt $(BUILD)/final.rpt
	$(FLOW_MAKE) $(FLOW_TOOLS) $(FINAL_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_MAKE) $(FINAL_SETTINGS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final_physical.v $(BUILD)/final_physical.v
	cp $(FLOW_RESULTS)/6_final.sdc $(BUILD)/final.sdc
	for spef in $(FLOW_RESULTS)/6_final_*.spef; do \
	  cp $$spef $(BUILD)/final_$${spef##*/6_final_}; \
	done
	cp $(FLOW_REPORTS)/5_4_eco_drc.rpt $(BUILD)/final_drc.rpt
	cp $(FLOW_LOGS)/6_report.log $(BUILD)/final.rpt
	cp $(FLOW_RESULTS)/6_final.def $@

# metal-only ECOs on the final database
include eco/eco1.mk

# The sources of a patched grade, which make writes at every call.
.PHONY: rtl
rtl:
	@test -n "$(REVISION_RTL)" || { echo "rtl: GRADE=$(GRADE) builds from rtl/ itself"; exit 1; }
	@echo "rtl: $(REVISION_RTL)"

# =============================================================================
# Releases
# =============================================================================

# Each release is rebuilt from this checkout by its grade's goal, and its
# final netlists and DEFs must equal the released files, whatever later grades
# have added behind their settings. Releases 1.1.1 to 2.3.1 are releases 1.1
# to 2.3 on the RTL of commit a448a9a. The hash files of releases 1.1 to 2.2
# stay in runs/ for their release commits, whose RTL this checkout no longer
# builds.
RELEASES := 1.1.1 2.0.1 2.1.1 2.2.1 2.3.1

RELEASE_1.1.1_GRADE := 1350
RELEASE_1.1.1_GOAL  := eco1
RELEASE_1.1.1_DIRS  := build/$(DESIGN)-lanes10 build/$(DESIGN)-lanes10-eco1

RELEASE_2.0.1_GRADE := 1500
RELEASE_2.0.1_GOAL  := final
RELEASE_2.0.1_DIRS  := build/$(DESIGN)_1500-lanes10

RELEASE_2.1.1_GRADE := lp
RELEASE_2.1.1_GOAL  := final
RELEASE_2.1.1_DIRS  := build/$(DESIGN)_lp-lanes10

RELEASE_2.2.1_GRADE := 1500lp
RELEASE_2.2.1_GOAL  := final
RELEASE_2.2.1_DIRS  := build/$(DESIGN)_1500_lp-lanes10

RELEASE_2.3.1_GRADE := lpeco2
RELEASE_2.3.1_GOAL  := final
RELEASE_2.3.1_DIRS  := build/$(DESIGN)_lp_eco2-lanes10

release_views = $(foreach dir,$(RELEASE_$(1)_DIRS),$(dir)/final.v $(dir)/final.def)
release_file  = runs/release_$(1).sha256

# The hash files of releases 1.1.1 to 2.3.1 were written by
# scripts/release_hashes.sh, which make release_hashes_write RELEASE=N
# GRADE=G runs, from the build of a clean clone of commit 2f8a544.
RELEASE_HASHES := $(foreach release,$(RELEASES),$(call release_file,$(release)))
RELEASE_CHECKS := $(addprefix release_hashes_,$(RELEASES))

# Every release is checked, one after the other, whatever the others gave.
# The thread count stays at its default of 8.
.PHONY: release_hashes $(RELEASE_CHECKS)
release_hashes:
	@failed=; \
	for check in $(RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "release_hashes: failed:$$failed"; exit 1; }

$(RELEASE_CHECKS): release_hashes_%:
	$(MAKE) --no-print-directory GRADE=$(RELEASE_$*_GRADE) $(RELEASE_$*_GOAL)
	sha256sum --strict -c $(call release_file,$*)

# A release's hash file, from its build in this checkout. Settings given on
# the command line other than RELEASE and GRADE are refused, and so is a
# thread count other than 8, because the views repeat only with the release's
# settings at 8 threads.
RELEASE ?=
release_overrides = $(filter-out RELEASE=% GRADE=%,$(MAKEOVERRIDES))

.PHONY: release_hashes_write
release_hashes_write:
	@test -n "$(filter $(RELEASE),$(RELEASES))" \
	  || { echo "release_hashes_write: RELEASE is '$(RELEASE)', not one of $(RELEASES)"; exit 1; }
	@test "$(GRADE)" = "$(RELEASE_$(RELEASE)_GRADE)" \
	  || { echo "release_hashes_write: release $(RELEASE) is GRADE=$(RELEASE_$(RELEASE)_GRADE), not $(GRADE)"; exit 1; }
	@test -z "$(release_overrides)" \
	  || { echo "release_hashes_write: settings on the command line: $(release_overrides)"; exit 1; }
	@test "$(THREADS)" = 8 \
	  || { echo "release_hashes_write: THREADS is $(THREADS), not 8"; exit 1; }
	$(MAKE) --no-print-directory GRADE=$(GRADE) $(RELEASE_$(RELEASE)_GOAL)
	scripts/release_hashes.sh $(call release_file,$(RELEASE)) $(call release_views,$(RELEASE))

# Sessions on the layout under check keep their logs in its own work folder.
LAYOUT_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)/flow) \
                   PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                   FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS) $(GRADE_SETTINGS)
LAYOUT_FLOW_RUN  = $(LAYOUT_FLOW_MAKE) $(FLOW_TOOLS) run

# =============================================================================
# Reports
# =============================================================================

# floorplan targets on the floorplan and, once there, the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
                  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# the chains are stitched during placement
check_floorplan: $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --def $(FLOORPLAN_DEF) --stage floorplan --chains unstitched
	$(if $(wildcard $(PLACE_DEF)),$(CHECK_FLOORPLAN) --def $(PLACE_DEF) --stage place --chains stitched)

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
	  LAYOUT_IN=$(abspath $(PLACE_DEF)) IMAGE_OUT=$(CURDIR)/doc/images/placed$(GRADE_TAG).png
	test -s doc/images/placed$(GRADE_TAG).png

# routed macro, kept under 200 KB
routed_picture: $(LAYOUT_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) $(PICTURE_TOOLS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=routed_picture \
	  LAYOUT_IN=$(abspath $(LAYOUT_DEF)) IMAGE_OUT=$(abspath $(LAYOUT_DIR))/routed.png
	convert $(LAYOUT_DIR)/routed.png -resize 640x -colors 64 PNG8:doc/images/routed$(GRADE_TAG).png
	test $$(stat -c %s doc/images/routed$(GRADE_TAG).png) -lt 204800

# Endpoints at or below PATH_SLACK_MAX ps on the layout under check, by path
# class, at one mode and corner, with the worst paths split into cell and
# wire delay. CORE_PERIOD_PS=666.6 on the command line times a 1.35 GHz
# layout at the 1.5 GHz grade's period.
PATH_MODE      ?= func
PATH_CORNER    ?= slow
PATH_SLACK_MAX ?= 0
PATH_STAGE     ?= final
PATH_DEF        = $(if $(filter final,$(PATH_STAGE)),$(LAYOUT_DEF),$(BUILD)/placed.def)
PATH_SPEF       = $(if $(filter final,$(PATH_STAGE)),$(abspath $(LAYOUT_DIR))/final_$(PATH_CORNER).spef)
PATH_OUT        = $(LAYOUT_DIR)/path_classes/$(PATH_STAGE)_$(PATH_MODE)_$(PATH_CORNER)_$(CORE_PERIOD_PS)

# PATH_STAGE=placed times the placed layout, with ideal clocks and wires
# estimated from placement.
.PHONY: path_classes
path_classes: $(PATH_DEF)
	mkdir -p $(dir $(PATH_OUT))
	$(LAYOUT_FLOW_RUN) NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl \
	  RUN_LOG_NAME_STEM=path_classes_$(PATH_MODE)_$(PATH_CORNER) LAYOUT_IN=$(abspath $(PATH_DEF)) \
	  PATH_CORNER=$(PATH_CORNER) PATH_SPEF=$(PATH_SPEF) \
	  PATH_SDC=$(abspath constraints/$(PATH_MODE).sdc) PATH_SLACK_MAX=$(PATH_SLACK_MAX) PATH_WORST=10 \
	  PATH_OUT=$(abspath $(PATH_OUT)).txt > $(PATH_OUT).log 2>&1 || { tail -n 20 $(PATH_OUT).log; exit 1; }
	grep '^tns\|^worst slack' $(PATH_OUT).log
	python3 scripts/path_classes.py --paths $(PATH_OUT).txt > $(PATH_OUT).rpt
	cat $(PATH_OUT).rpt

# Routed layout against the CI rules: macros, placement, supplies, routing,
# the router's violations, constraints and slack at SS and FF in both modes,
# each corner in a session of its own on the extracted SPEF. Slack and router
# violations that signoff/pending lists are excused. The sessions run side by
# side on one thread each.
CHECK_ROUTED_DEF     ?= $(LAYOUT_DEF)
CHECK_ROUTED_MODES   ?= $(foreach mode,$(MODES),$(mode)=constraints/$(mode).sdc)
CHECK_ROUTED_DRC     ?= $(LAYOUT_DIR)/final_drc.rpt
CHECK_ROUTED_PENDING ?= signoff/pending

check_routed: $(LAYOUT_DEF)
	python3 scripts/check_routed.py --design $(DESIGN) \
	  --run '$(LAYOUT_FLOW_RUN) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/scripts/check_routed.tcl' \
	  --def $(abspath $(CHECK_ROUTED_DEF)) $(addprefix --mode ,$(CHECK_ROUTED_MODES)) \
	  --corner SS=slow:$(abspath $(LAYOUT_DIR))/final_slow.spef \
	  --corner FF=fast:$(abspath $(LAYOUT_DIR))/final_fast.spef \
	  --drc-report $(CHECK_ROUTED_DRC) --top-layer M7 --pending $(CHECK_ROUTED_PENDING) \
	  --jobs $(THREADS) --out $(LAYOUT_DIR)/check_routed

# =============================================================================
# Tests
# =============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_TAG).toml
SIGNOFF_JOBS   ?= 8

.PHONY: test ci model_test cases_check bench early check_layout
model_test:
	python3 -m pytest -q model/tests

# The generator must still write every committed case byte for byte, the
# locked ones among them.
CASES_DIR := $(BUILD)/cases
cases_check:
	rm -rf $(CASES_DIR)
	python3 tests/gen_cases.py --out $(CASES_DIR)
	@failed=0; \
	for case in tests/cases/*.hex; do \
	  cmp -s $$case $(CASES_DIR)/$${case##*/} || { echo "cases_check: $$case differs"; failed=$$((failed + 1)); }; \
	done; \
	for case in $(CASES_DIR)/*.hex; do \
	  test -e tests/cases/$${case##*/} || { echo "cases_check: $${case##*/} not committed"; failed=$$((failed + 1)); }; \
	done; \
	echo "cases_check: $$failed cases differ from the generator"; \
	test $$failed -eq 0

# testbench, mutants, coverage and the locked limits
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/bench$(GRADE_TAG)

# constraints and taps on the placed layout
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early$(GRADE_TAG)

# synthesized netlist against the RTL
.PHONY: equiv
equiv: $(EQUIV_PASS)

# last netlist of the layout flow against the RTL
.PHONY: equiv_final
equiv_final: $(EQUIV_FINAL_PASS)

# SLVT share of the final netlist, after every repair
.PHONY: vt_share_final
vt_share_final: $(LAYOUT_DEF)
	$(MAKE) --no-print-directory vt_share VT_SHARE_NETLIST=$(LAYOUT_DIR)/final.v

CI_TARGETS := model_test cases_check bench xcheck place check_floorplan check_layout timing early cts clock_tree \
              route final check_routed clock_wire vt_share_final equiv equiv_final


# One line a grade, then the check that every release still rebuilds to its
# released netlists and DEFs, which by then has nothing left to build.
test ci:
	$(MAKE) --no-print-directory GRADE=1350 $(CI_TARGETS)
	$(MAKE) --no-print-directory GRADE=1500 $(filter-out model_test cases_check,$(CI_TARGETS))
	$(MAKE) --no-print-directory GRADE=lp $(filter-out model_test cases_check,$(CI_TARGETS))
	$(MAKE) --no-print-directory GRADE=1500lp $(filter-out model_test cases_check,$(CI_TARGETS))
	$(MAKE) --no-print-directory GRADE=lpeco2 $(filter-out model_test cases_check,$(CI_TARGETS))
	$(MAKE) --no-print-directory release_hashes

# insertion delay and skew on the final layout with its extracted wires
.PHONY: clock_tree_routed
clock_tree_routed: $(LAYOUT_DEF)
	$(LAYOUT_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_routed \
	  LAYOUT_IN=$(abspath $(LAYOUT_DEF)) TIMING_SPEF=$(abspath $(LAYOUT_DIR))/final_slow.spef \
	  TIMING_SDC=$(abspath $(FLOW_SDC)) \
	  MAX_INSERTION=$(CLOCK_TREE_MAX_INSERTION) MAX_SKEW=$(CLOCK_TREE_MAX_SKEW) \
	  > $(LAYOUT_DIR)/clock_tree_routed.rpt 2>&1; status=$$?; \
	  $(if $(bank_gate_enable),$(call bank_gate_enable,$(LAYOUT_FLOW_RUN),$(LAYOUT_DEF),$(LAYOUT_DIR)/final_,$(LAYOUT_DIR)/clock_tree_routed.rpt);) \
	  grep '^clock_tree' $(LAYOUT_DIR)/clock_tree_routed.rpt; \
	  test $$status -eq 0 && grep -q '^clock_tree: PASS' $(LAYOUT_DIR)/clock_tree_routed.rpt

# Clock wire by layer, level and rule on the final layout. Every net above
# the leaves must stay on M5 and up, but for pin access stubs. A miss fails,
# and says so when signoff/pending lists it.
CLOCK_WIRE_DEF       ?= $(LAYOUT_DEF)
CLOCK_WIRE_ALLOWANCE ?= 1.5

.PHONY: clock_wire
clock_wire: $(CLOCK_WIRE_DEF)
	$(LAYOUT_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_wire.tcl RUN_LOG_NAME_STEM=clock_wire \
	  LAYOUT_IN=$(abspath $(CLOCK_WIRE_DEF)) CLOCK_PORTS="clk pclk" CLOCK_TRUNK_LAYER=M5 \
	  CLOCK_STUB_ALLOWANCE=$(CLOCK_WIRE_ALLOWANCE) \
	  > $(LAYOUT_DIR)/clock_wire.rpt 2>&1; status=$$?; \
	  grep '^clock_wire' $(LAYOUT_DIR)/clock_wire.rpt; \
	  test $$status -eq 0 && grep -q '^clock_wire: PASS' $(LAYOUT_DIR)/clock_wire.rpt \
	  || { grep -q '^clock_wire ' $(CHECK_ROUTED_PENDING) && echo "clock_wire: listed in $(CHECK_ROUTED_PENDING)"; exit 1; }

# =============================================================================
# Hand-off and sign-off
# =============================================================================

# GDS, abstract, the Liberty views of both modes with their budget
# arrivals, netlists, SPEF at each corner, the SDC of each mode and the
# sign-off record of the layout under check. The package is refused unless
# the full sign-off passed on exactly these files, and it is marked signed
# off only when every project check passed on that layout as well.
# HANDOFF_UNSIGNED=1 writes one marked not signed off, in a folder of its
# own, for a dry run.
HANDOFF_UNSIGNED       ?=
HANDOFF_DIR            := $(LAYOUT_DIR)/handoff$(if $(HANDOFF_UNSIGNED),_unsigned)
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(LAYOUT)/full/report.json
HANDOFF_SIGNOFF_RECORD ?= runs/signoff.csv
HANDOFF_FILES = \
  $(LAYOUT_DIR)/final.gds=$(DESIGN).gds \
  $(VIEW_LEF)=$(DESIGN).lef \
  $(foreach file,$(VIEW_LIBS) $(VIEW_ARRIVALS),$(file)=$(notdir $(file))) \
  $(LAYOUT_DIR)/final.v=$(DESIGN).v \
  $(LAYOUT_DIR)/final_physical.v=$(DESIGN)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(ROUTED_SPEF_$(corner))=$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(call HANDOFF_SDC_FILE_$(corner),$(mode))=$(notdir $(call HANDOFF_SDC_FILE_$(corner),$(mode))))) \
  $(LAYOUT_DIR)/final.sdc=$(DESIGN).sdc \
  $(VIEWS_DIR)/check_lef.rpt=check_lef.rpt \
  $(PORT_TIMING_DIR)/port_timing.rpt=port_timing.rpt \
  $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt=handoff_sdc.rpt

# The project's own checks of a layout, each run by signoff_checks, which
# writes its verdict and the layout's hash to CHECK_STATUS_DIR.
PROJECT_CHECKS   := check_routed check_lef port_timing pair_timing handoff_sdc_check clock_tree \
                    clock_tree_routed clock_wire scan_enable vt_share_final equiv_final \
                    check_floorplan xcheck scan_shift idle_power \
                    $(if $(filter 1500 lp 1500lp lpeco2,$(GRADE)),abstract_compare) \
                    $(if $(filter lp 1500lp lpeco2,$(GRADE)),bank_clock_activity) \
                    $(if $(filter 1500lp lpeco2,$(GRADE)),bank_edges)
CHECK_STATUS_DIR := $(LAYOUT_DIR)/check_status
LAYOUT_CHECK_VARS = POWER_NETLIST=$(LAYOUT_DIR)/final.v POWER_SPEF=$(LAYOUT_DIR)/final_slow.spef \
                    SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_SHIFT_DIR=$(LAYOUT_DIR)/scan_shift

.PHONY: handoff
handoff: $(LAYOUT_DEF) views check_lef port_timing handoff_sdc handoff_sdc_check
	python3 scripts/handoff.py --design $(DESIGN) --out $(HANDOFF_DIR) $(addprefix --file ,$(HANDOFF_FILES)) \
	  --signoff-report $(HANDOFF_SIGNOFF_REPORT) --signoff-record $(HANDOFF_SIGNOFF_RECORD) \
	  --signoff-name $(LAYOUT_SIGNOFF_NAME) --layout $(LAYOUT_DEF) --check-status $(CHECK_STATUS_DIR) $(addprefix --check ,$(PROJECT_CHECKS)) \
	  $(if $(HANDOFF_UNSIGNED),--unsigned)

# Main figures of a new layout, written to runs/signoff.csv by a run of their
# own, because a release compares them with the record and cannot write it.
SIGNOFF_RECORD_CHECKS := bench,size,placement,routing,power,slack,sdc,exceptions,constrained

.PHONY: signoff_record
signoff_record: $(LAYOUT_DEF)
	signoff run $(LAYOUT_SIGNOFF_CONFIG) --only $(SIGNOFF_RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(LAYOUT)/record

# The whole sign-off of the layout from its sources, at the release bars,
# with the project's own checks beside it, then the hand-off package, which
# rests on both. SIGNOFF_MODE= runs without the release bars. signoff_base
# signs off the release 1.0 database instead of ECO 1.
SIGNOFF_MODE ?= --release

.PHONY: signoff signoff_base signoff_run signoff_checks
signoff: $(LAYOUT_DEF) views $(if $(filter 1500 lp 1500lp lpeco2,$(GRADE)),release_layout)
	$(MAKE) --no-print-directory -j 2 signoff_run signoff_checks; \
	  status=$$?; $(MAKE) --no-print-directory handoff && exit $$status

# The sign-off and abstract check of the 1.5 GHz grade and of the low-power
# revision compare their outline and pins with ECO 1.
.PHONY: release_layout
release_layout:
	$(MAKE) --no-print-directory GRADE=1350 eco1 $(ABSTRACT_REFERENCE)

signoff_base:
	$(MAKE) --no-print-directory signoff LAYOUT=base

signoff_run:
	signoff run $(LAYOUT_SIGNOFF_CONFIG) $(SIGNOFF_MODE) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(LAYOUT)/full

# Every check runs, whatever the others gave, one at a time.
signoff_checks: $(LAYOUT_DEF)
	@rm -rf $(CHECK_STATUS_DIR)
	@mkdir -p $(CHECK_STATUS_DIR)
	@layout=$$(sha256sum $(LAYOUT_DEF) | cut -d ' ' -f 1); failed=; \
	for check in $(PROJECT_CHECKS); do \
	  log=$(CHECK_STATUS_DIR)/$$check.log; \
	  if $(MAKE) --no-print-directory -j 1 $$check $(LAYOUT_CHECK_VARS) > $$log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed="$$failed $$check"; \
	  fi; \
	  echo "$$verdict $$layout" > $(CHECK_STATUS_DIR)/$$check; \
	  echo "$$check: $$verdict, log $$log"; \
	done; \
	test -z "$$failed" || { echo "signoff_checks: failed:$$failed"; exit 1; }

include scan.mk
include handoff.mk

FORCE:

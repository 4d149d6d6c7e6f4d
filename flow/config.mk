# =============================================================================
# config.mk: flow settings for the ASAP7 macro
# =============================================================================
# Read by the flow's Makefile. PROJECT_ROOT, SYNTH_NETLIST and FLOW_SDC come
# from the project's Makefile.

export DESIGN_NAME     = skipper_dcp
export DESIGN_NICKNAME = skipper_dcp
export PLATFORM        = asap7

FLOW_DIR = $(PROJECT_ROOT)/flow

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform bars the scan flops and clock gates. Scan flops come in by
# the swap after the floorplan, and the gates are the design's own.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES       = $(SYNTH_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# =============================================================================
# Floorplan
# =============================================================================

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# outline targets
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_RATIO       = 1.6
export FLOORPLAN_MARGIN      = 2.16
export FLOORPLAN_STRIP       = 15.12
export FLOORPLAN_CHANNEL     = 14.04
# Core width and height in um, fixed at RTL freeze from the outline that the
# targets above gave the frozen netlist (die 312.336 x 195.210 um).
export FLOORPLAN_CORE_SIZE  ?= 308.016 190.890

# rows stop this far from a bank, so its pins keep their M4 access
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08

# added M5 and M7 straps between the SRAM columns (1.5 GHz grade)
export PDN_CENTER_STRAPS    ?= 0
export PDN_STRAP_SPAN       ?= band

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_ENABLE_TCL        = $(FLOW_DIR)/scan_enable.tcl

# 1 gives the west and east scan_en regions roots of their own at the pin
export SCAN_ENABLE_REGION_ROOTS ?= 0

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# 1 fences the lanes into two boxes of the center band, beside the row
# channel, sized to their cells at PLACE_DENSITY, for global placement only
export LANE_FENCE            ?= 0
export PRE_RESIZE_TCL         = $(FLOW_DIR)/lift_lane_fence.tcl

# A cell name sets the gate ahead of each SRAM's clock pin to that cell and
# puts it beside the pin, before the tree (low-power revision).
export BANK_GATE_CELL        ?=
export POST_RESIZE_TCL        = $(FLOW_DIR)/bank_gates.tcl

# =============================================================================
# Clock tree and repair
# =============================================================================

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# 1 reads the routed wires before the constraints in the routed repair
export ECO_EXTRACT_FIRST ?= 0

# Above 0, the routed repair puts delay buffers ahead of a kept cell, such as
# a scan enable latch, until its hold reaches this margin in ps. The kept net
# is routed again after the repair, so it takes more than the other pins.
export ECO_HOLD_KEPT_MARGIN ?= 0

# Above 0, the routed repair splits a scan_en region buffer that drives more
# branches than this, since repair cannot touch the kept scan_en tree
export ECO_SCAN_ENABLE_FANOUT ?= 0

# Timing is repaired in the POST hook, after the constraints are read again
# on the propagated clocks, so that the port budgets follow the tree. The
# flow has unset SDC_FILE by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(FLOW_SDC)

# The tree builder here keeps the SRAM clock pins on the register tree. Set
# to 1 for a builder that gives macros a tree of their own.
export CTS_CLOCK_LAYER            = M5
export CTS_SRAM_ON_REGISTER_TREE ?= 0
export CTS_SRAM_MASTER            = fakeram_256x128
export CTS_SRAM_CLOCK_PIN         = clk

# 1 holds every clock net above the leaves to the clock layers in global
# route, those that feed clock gates included
export CLOCK_TRUNK_RANGE         ?= 0

# Strong cells only: the insertion delay budget is 380 ps. CTS_ARGS replaces
# the flow's own flags, so those are repeated. The router's own options (a
# bound on skew) come in as CTS_TOOL_ARGS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                  $(CTS_TOOL_ARGS)

# =============================================================================
# views.mk: Liberty and LEF views of the routed macro
# =============================================================================

.PHONY: views port_timing pair_timing

VIEW_CORNERS := ss tt ff

# Routed macro and its extraction at each corner. ASAP7 has one set of
# extraction rules, so TT reads the slow corner's SPEF.
ROUTED_DEF      ?= $(BUILD)/final.def
ROUTED_NETLIST  ?= $(BUILD)/final.v
ROUTED_SPEF_ss  ?= $(BUILD)/final_slow.spef
ROUTED_SPEF_tt  ?= $(BUILD)/final_slow.spef
ROUTED_SPEF_ff  ?= $(BUILD)/final_fast.spef

# The flow's variables that list each corner's libraries. The SRAM has one
# typical view, which stands in at every corner.
VIEW_LIB_VARIABLES_ss := SLOW_LIB_FILES
VIEW_LIB_VARIABLES_tt := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEW_LIB_VARIABLES_ff := FAST_LIB_FILES

VIEWS_DIR := $(BUILD)/views
VIEW_SDC  := $(VIEWS_DIR)/views.sdc
VIEW_LEF  := $(BUILD)/$(DESIGN).lef
VIEW_LIB_ss ?= $(BUILD)/$(DESIGN)_ss.lib
VIEW_LIB_tt ?= $(BUILD)/$(DESIGN)_tt.lib
VIEW_LIB_ff ?= $(BUILD)/$(DESIGN)_ff.lib

# =============================================================================
# Views
# =============================================================================

views: $(BUILD)/$(DESIGN)_ss.lib $(BUILD)/$(DESIGN)_tt.lib $(BUILD)/$(DESIGN)_ff.lib $(VIEW_LEF)

# functional mode without its driving cells, then the views' own lines
$(VIEW_SDC): constraints/func.sdc constraints/views.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' \
	  constraints/func.sdc > $@.new
	cat constraints/views.sdc >> $@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "$@: a driving cell is left"; exit 1; fi
	mv $@.new $@

# one session for each corner, with only that corner's libraries
define view_rule
$(BUILD)/$(DESIGN)_$(1).lib: $(ROUTED_DEF) $(ROUTED_SPEF_$(1)) $(VIEW_SDC) flow/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	$$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  VIEW_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(1))" VIEW_NAME=$(DESIGN)_$(1) \
	  ROUTED_DEF=$(abspath $(ROUTED_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(1))) \
	  VIEW_SDC=$(abspath $(VIEW_SDC)) VIEW_LIB_OUT=$$(abspath $$@) \
	  VIEW_ARRIVAL_OUT=$(abspath $(BUILD)/$(DESIGN)_$(1)_arrival.tcl) \
	  > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	grep -A1 '^views:\|worst slack' $(VIEWS_DIR)/views_$(1).log
	test -s $$@ && test -s $(BUILD)/$(DESIGN)_$(1)_arrival.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(VIEW_LEF): $(ROUTED_DEF) flow/write_views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	  ROUTED_DEF=$(abspath $(ROUTED_DEF)) VIEW_LEF_OUT=$(abspath $@) \
	  > $(VIEWS_DIR)/views_lef.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_lef.log; exit 1; }
	test -s $@

# =============================================================================
# Port timing of the views against the flat macro
# =============================================================================

# Each corner is measured twice with the views' constraints: flat on the
# routed macro with its extraction, and on the view alone in a wrapper. The
# figures must agree within 5 ps. VIEW_LIB_<corner> may name another view.
PORT_TIMING_DIR ?= $(BUILD)/port_timing
PORT_VIEW_TOP   := $(PORT_TIMING_DIR)/$(DESIGN)_view_top.v

$(PORT_VIEW_TOP): $(ROUTED_NETLIST) scripts/port_timing.py
	@mkdir -p $(@D)
	python3 scripts/port_timing.py wrapper --netlist $(ROUTED_NETLIST) --module $(DESIGN) \
	  --top $(DESIGN)_view_top --out $@

define port_timing_rule
$(PORT_TIMING_DIR)/flat_$(1).csv: $(ROUTED_DEF) $(ROUTED_SPEF_$(1)) $(VIEW_SDC) scripts/port_timing.tcl
	@mkdir -p $(PORT_TIMING_DIR)
	$$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_flat_$(1) \
	  PORT_SOURCE=flat PORT_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(1))" \
	  ROUTED_DEF=$(abspath $(ROUTED_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(1))) \
	  PORT_SDC=$(abspath $(VIEW_SDC)) PORT_TABLE=$$(abspath $$@) \
	  > $(PORT_TIMING_DIR)/flat_$(1).log 2>&1 || { tail -n 20 $(PORT_TIMING_DIR)/flat_$(1).log; exit 1; }

$(PORT_TIMING_DIR)/view_$(1).csv: $(VIEW_LIB_$(1)) $(PORT_VIEW_TOP) $(VIEW_SDC) scripts/port_timing.tcl
	@mkdir -p $(PORT_TIMING_DIR)
	$$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_view_$(1) \
	  PORT_SOURCE=view PORT_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(1))" \
	  VIEW_LIB=$(abspath $(VIEW_LIB_$(1))) VIEW_TOP=$(abspath $(PORT_VIEW_TOP)) \
	  VIEW_TOP_NAME=$(DESIGN)_view_top \
	  PORT_SDC=$(abspath $(VIEW_SDC)) PORT_TABLE=$$(abspath $$@) \
	  > $(PORT_TIMING_DIR)/view_$(1).log 2>&1 || { tail -n 20 $(PORT_TIMING_DIR)/view_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing_rule,$(corner))))

port_timing: $(foreach corner,$(VIEW_CORNERS),$(PORT_TIMING_DIR)/flat_$(corner).csv $(PORT_TIMING_DIR)/view_$(corner).csv)
	python3 scripts/port_timing.py compare \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(PORT_TIMING_DIR)/flat_$(corner).csv $(PORT_TIMING_DIR)/view_$(corner).csv) \
	  --report $(PORT_TIMING_DIR)/port_timing.rpt

# =============================================================================
# Two abutted copies
# =============================================================================

# The west copy's chain outputs drive the east copy's chain inputs, timed
# once with the views alone and once flat from two copies of the routed
# netlist, each with its own extraction.
PAIR_DIR     ?= $(BUILD)/pair
PAIR_CORNERS := ss ff
PAIR_TOP     := $(PAIR_DIR)/$(DESIGN)_pair.v
PAIR_TABLES  := $(foreach corner,$(PAIR_CORNERS),$(PAIR_DIR)/views_$(corner).csv $(PAIR_DIR)/flat_$(corner).csv)

$(PAIR_TOP): $(ROUTED_NETLIST) $(VIEW_LEF) scripts/pair_timing.py
	@mkdir -p $(@D)
	python3 scripts/pair_timing.py top --netlist $(ROUTED_NETLIST) --lef $(VIEW_LEF) \
	  --module $(DESIGN) --top $(DESIGN)_pair --out $@

define pair_rule
$(PAIR_DIR)/views_$(1).csv: $(VIEW_LIB_$(1)) $(PAIR_TOP) constraints/pair.sdc scripts/pair_timing.tcl
	$$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/pair_timing.tcl RUN_LOG_NAME_STEM=pair_views_$(1) \
	  PAIR_MODEL=views PAIR_CORNER=$(1) PAIR_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(1))" \
	  VIEW_LIB=$(abspath $(VIEW_LIB_$(1))) VIEW_ARRIVAL=$(abspath $(BUILD)/$(DESIGN)_$(1)_arrival.tcl) \
	  PAIR_TOP=$(abspath $(PAIR_TOP)) PAIR_TOP_NAME=$(DESIGN)_pair \
	  PAIR_SDC=$(CURDIR)/constraints/pair.sdc PAIR_TABLE=$$(abspath $$@) \
	  > $(PAIR_DIR)/views_$(1).log 2>&1 || { tail -n 20 $(PAIR_DIR)/views_$(1).log; exit 1; }

$(PAIR_DIR)/flat_$(1).csv: $(ROUTED_NETLIST) $(ROUTED_SPEF_$(1)) $(PAIR_TOP) constraints/pair.sdc scripts/pair_timing.tcl
	$$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/pair_timing.tcl RUN_LOG_NAME_STEM=pair_flat_$(1) \
	  PAIR_MODEL=flat PAIR_CORNER=$(1) PAIR_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(1))" \
	  ROUTED_NETLIST=$(abspath $(ROUTED_NETLIST)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(1))) \
	  PAIR_TOP=$(abspath $(PAIR_TOP)) PAIR_TOP_NAME=$(DESIGN)_pair \
	  PAIR_SDC=$(CURDIR)/constraints/pair.sdc PAIR_TABLE=$$(abspath $$@) \
	  > $(PAIR_DIR)/flat_$(1).log 2>&1 || { tail -n 20 $(PAIR_DIR)/flat_$(1).log; exit 1; }
endef
$(foreach corner,$(PAIR_CORNERS),$(eval $(call pair_rule,$(corner))))

pair_timing: $(PAIR_TABLES)
	python3 scripts/pair_timing.py report $(PAIR_TABLES)

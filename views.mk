# =============================================================================
# views.mk: Liberty and LEF views of the routed macro
# =============================================================================

.PHONY: views

VIEW_CORNERS := ss tt ff

# routed macro and its extraction at each corner
ROUTED_DEF      ?= $(BUILD)/final.def
ROUTED_NETLIST  ?= $(BUILD)/final.v
ROUTED_SPEF_ss  ?= $(BUILD)/final_slow.spef
ROUTED_SPEF_tt  ?= $(BUILD)/final_typ.spef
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

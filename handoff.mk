# =============================================================================
# handoff.mk: self-contained SDC of each mode and its check
# =============================================================================

.PHONY: handoff_sdc handoff_sdc_check

HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_DIR     := $(LAYOUT_DIR)/handoff_sdc

HANDOFF_SDC_SOURCE_func  ?= constraints/func.sdc
HANDOFF_SDC_SOURCE_shift ?= constraints/shift.sdc

# The layout comes from views.mk (VIEW_DEF, ROUTED_NETLIST, ROUTED_SPEF_ss
# and _ff), so a layout built elsewhere is named the same way.
HANDOFF_SDC_RUN = $(LAYOUT_FLOW_RUN) NUM_CORES=$(HANDOFF_SDC_THREADS) \
                  RUN_SCRIPT=$(CURDIR)/scripts/write_handoff_sdc.tcl
HANDOFF_SDC_STA = $(LAYOUT_FLOW_MAKE) OPENROAD_EXE=$(shell command -v sta) run \
                  NUM_CORES=$(HANDOFF_SDC_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/write_handoff_sdc.tcl

# =============================================================================
# Written SDC
# =============================================================================

# Each mode is written from a session at each corner, with the tree's
# propagated latencies. The register nearest the mean arrival is not the
# same at SS and FF, so the FF file has reference pins of its own. The SS
# file is the one of the sign-off corner.
HANDOFF_SDC_FILE_ss = $(HANDOFF_SDC_DIR)/$(1).sdc
HANDOFF_SDC_FILE_ff = $(HANDOFF_SDC_DIR)/$(1)_ff.sdc

handoff_sdc: $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(call HANDOFF_SDC_FILE_$(corner),$(mode))))

define handoff_sdc_rule
$(call HANDOFF_SDC_FILE_$(2),$(1)): $(HANDOFF_SDC_SOURCE_$(1)) $(VIEW_DEF) $(ROUTED_SPEF_$(2)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_$(1)_$(2) \
	  HANDOFF_SDC_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  HANDOFF_SDC_DESIGN=$(abspath $(VIEW_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  HANDOFF_SDC_TREE_BUILT=1 HANDOFF_SDC_READ=$(abspath $(HANDOFF_SDC_SOURCE_$(1))) \
	  HANDOFF_SDC_MODE=$(1) HANDOFF_SDC_SOURCE_NAME=$(HANDOFF_SDC_SOURCE_$(1)) \
	  HANDOFF_SDC_COMMIT="$$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ', modified')" \
	  HANDOFF_SDC_DESIGN_DIGEST="sha256 $$$$(sha256sum $(VIEW_DEF) | cut -c1-16)" \
	  HANDOFF_SDC_SPEF_DIGEST="sha256 $$$$(sha256sum $(ROUTED_SPEF_$(2)) | cut -c1-16)" \
	  HANDOFF_SDC_OUT=$$(abspath $$@) \
	  > $$(@:.sdc=.log) 2>&1 || { tail -n 20 $$(@:.sdc=.log); exit 1; }
	grep '^handoff_sdc:' $$(@:.sdc=.log)
endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# =============================================================================
# Check against the project's constraints
# =============================================================================

# Each mode is timed flat at SS and FF twice, once with the project's SDC
# and once with the written one, and every port figure and every figure
# inside the macro must agree within 0.01 ps. The written SDC is also read
# in the plain STA binary from the netlist, where any message of the read
# fails. HANDOFF_SDC_CHECK_<mode>_<corner> may name an edited copy, with a
# HANDOFF_SDC_CHECK_DIR of its own.
HANDOFF_SDC_TOLERANCE ?= 0.01
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_SDC_DIR)/check
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval HANDOFF_SDC_CHECK_$(mode)_$(corner) ?= $(call HANDOFF_SDC_FILE_$(corner),$(mode)))))

# The project's side does not depend on the file checked, so it is kept
# once in the folder of the written SDC.
HANDOFF_SDC_PROJECT_DIR := $(HANDOFF_SDC_DIR)/project

define handoff_sdc_check_rule
$(HANDOFF_SDC_PROJECT_DIR)/ports_$(1)_$(2).csv: $(HANDOFF_SDC_SOURCE_$(1)) $(VIEW_DEF) $(ROUTED_SPEF_$(2)) scripts/port_timing.tcl
	@mkdir -p $$(@D)
	$$(LAYOUT_FLOW_RUN) NUM_CORES=$(HANDOFF_SDC_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_ports_project_$(1)_$(2) \
	  PORT_SOURCE=flat PORT_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  ROUTED_DEF=$(abspath $(VIEW_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  PORT_SDC=$(abspath $(HANDOFF_SDC_SOURCE_$(1))) PORT_TABLE=$$(abspath $$@) \
	  > $$(@:.csv=.log) 2>&1 || { tail -n 20 $$(@:.csv=.log); exit 1; }

$(HANDOFF_SDC_CHECK_DIR)/ports_$(1)_$(2).csv: $(HANDOFF_SDC_CHECK_$(1)_$(2)) $(VIEW_DEF) $(ROUTED_SPEF_$(2)) scripts/port_timing.tcl
	@mkdir -p $$(@D)
	$$(LAYOUT_FLOW_RUN) NUM_CORES=$(HANDOFF_SDC_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_ports_written_$(1)_$(2) \
	  PORT_SOURCE=flat PORT_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  ROUTED_DEF=$(abspath $(VIEW_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  PORT_SDC=$(abspath $(HANDOFF_SDC_CHECK_$(1)_$(2))) PORT_TABLE=$$(abspath $$@) \
	  > $$(@:.csv=.log) 2>&1 || { tail -n 20 $$(@:.csv=.log); exit 1; }

$(HANDOFF_SDC_PROJECT_DIR)/figures_$(1)_$(2).csv: $(HANDOFF_SDC_SOURCE_$(1)) $(VIEW_DEF) $(ROUTED_SPEF_$(2)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_figures_project_$(1)_$(2) \
	  HANDOFF_SDC_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  HANDOFF_SDC_DESIGN=$(abspath $(VIEW_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  HANDOFF_SDC_TREE_BUILT=1 HANDOFF_SDC_READ=$(abspath $(HANDOFF_SDC_SOURCE_$(1))) \
	  HANDOFF_SDC_FIGURES=$$(abspath $$@) \
	  > $$(@:.csv=.log) 2>&1 || { tail -n 20 $$(@:.csv=.log); exit 1; }

$(HANDOFF_SDC_CHECK_DIR)/figures_$(1)_$(2).csv: $(HANDOFF_SDC_CHECK_$(1)_$(2)) $(VIEW_DEF) $(ROUTED_SPEF_$(2)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=handoff_sdc_figures_written_$(1)_$(2) \
	  HANDOFF_SDC_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  HANDOFF_SDC_DESIGN=$(abspath $(VIEW_DEF)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  HANDOFF_SDC_READ=$(abspath $(HANDOFF_SDC_CHECK_$(1)_$(2))) \
	  HANDOFF_SDC_FIGURES=$$(abspath $$@) \
	  > $$(@:.csv=.log) 2>&1 || { tail -n 20 $$(@:.csv=.log); exit 1; }
endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_check_rule,$(mode),$(corner)))))

# A plain STA session on the netlist, with no file of the project but the
# written SDC. Every line between the read's markers is a message of the
# read, and fails the check. Its delay calculation is not the router's, so
# its slacks are only logged.
define handoff_sdc_read_rule
$(HANDOFF_SDC_CHECK_DIR)/read_$(1)_$(2).log: $(HANDOFF_SDC_CHECK_$(1)_$(2)) $(ROUTED_NETLIST) $(ROUTED_SPEF_$(2)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D)
	@if grep -n '^[[:space:]]*source\b\|/opt/signoff' $(HANDOFF_SDC_CHECK_$(1)_$(2)); then \
	  echo "handoff_sdc: FAIL: $(HANDOFF_SDC_CHECK_$(1)_$(2)) sources a file"; exit 1; fi
	$$(HANDOFF_SDC_STA) RUN_LOG_NAME_STEM=handoff_sdc_read_$(1)_$(2) \
	  HANDOFF_SDC_LIB_VARIABLES="$(VIEW_LIB_VARIABLES_$(2))" \
	  HANDOFF_SDC_DESIGN=$(abspath $(ROUTED_NETLIST)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF_$(2))) \
	  HANDOFF_SDC_READ=$(abspath $(HANDOFF_SDC_CHECK_$(1)_$(2))) \
	  > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	@awk '/^handoff_sdc: read_sdc done/ {inside = 0} inside {print; bad++} \
	      /^handoff_sdc: read_sdc / && !/done/ {inside = 1} END {exit bad > 0}' $$@.new \
	  || { echo "handoff_sdc: FAIL: the plain read of $(HANDOFF_SDC_CHECK_$(1)_$(2)) gave the messages above"; exit 1; }
	@grep -q '^handoff_sdc: done' $$@.new || { echo "handoff_sdc: FAIL: the plain session did not finish"; exit 1; }
	mv $$@.new $$@
	@echo "handoff_sdc: $(HANDOFF_SDC_CHECK_$(1)_$(2)) read in plain STA without a message"
endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_read_rule,$(mode),$(corner)))))

HANDOFF_SDC_TABLES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(foreach kind,ports figures,$(HANDOFF_SDC_PROJECT_DIR)/$(kind)_$(mode)_$(corner).csv \
    $(HANDOFF_SDC_CHECK_DIR)/$(kind)_$(mode)_$(corner).csv)))

HANDOFF_SDC_READS = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC_CHECK_DIR)/read_$(mode)_$(corner).log))

handoff_sdc_check: $(HANDOFF_SDC_READS) $(HANDOFF_SDC_TABLES)
	python3 scripts/port_timing.py compare --labels project written \
	  --tolerance-ps $(HANDOFF_SDC_TOLERANCE) \
	  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach kind,ports figures,\
	    --corner $(mode)_$(corner)$(if $(filter figures,$(kind)),_slack) \
	    $(HANDOFF_SDC_PROJECT_DIR)/$(kind)_$(mode)_$(corner).csv $(HANDOFF_SDC_CHECK_DIR)/$(kind)_$(mode)_$(corner).csv))) \
	  --report $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt

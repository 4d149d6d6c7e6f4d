# =============================================================================
# eco1.mk: metal-only clock trunk reroute on release 1.0
# =============================================================================

# The ECO starts from the final database of release 1.0, which the flow in
# the Makefile rebuilds unchanged, and writes everything after it into a
# build folder of its own. Only wires and vias change.
ECO1_DIR      := $(BUILD)-eco1
ECO1_DEF      := $(ECO1_DIR)/final.def
ECO1_WORK     := $(abspath $(ECO1_DIR)/flow)
ECO1_RESULTS  := $(ECO1_WORK)/results/asap7/$(DESIGN)/base
ECO1_REPORTS  := $(ECO1_WORK)/reports/asap7/$(DESIGN)/base
ECO1_LOGS     := $(ECO1_WORK)/logs/asap7/$(DESIGN)/base
ECO1_INPUTS   := eco/eco1.tcl eco/eco1.mk flow/config.mk flow/final.tcl tools/tools.mk \
                 $(ECO_NET_LAYERS_HOOK)
ECO1_SETTINGS  = $(DRT_SETTINGS) $(FINAL_SETTINGS)
ECO1_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO1_WORK) \
                 PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                 FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS)

.PHONY: eco1
eco1: $(ECO1_DEF)

$(ECO1_DIR)/eco1.stamp: $(FINAL_DEF) FORCE
	$(call write_stamp,$(FINAL_DEF) $(ECO1_INPUTS),THREADS=$(THREADS) $(ECO1_SETTINGS))

# Start database, the reroute, then the flow's final report and GDS merge on
# the ECO's own results.
$(ECO1_DEF): $(ECO1_DIR)/eco1.stamp
	rm -rf $(ECO1_WORK)
	rm -f $(ECO1_DEF) $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.v $(ECO1_DIR)/final_physical.v \
	  $(ECO1_DIR)/final.sdc $(ECO1_DIR)/final_*.spef $(ECO1_DIR)/final_drc.rpt $(ECO1_DIR)/final.rpt
	mkdir -p $(ECO1_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	$(ECO1_FLOW_MAKE) $(FLOW_TOOLS) $(DRT_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco1 ECO_NET_LAYERS_HOOK=$(abspath $(ECO_NET_LAYERS_HOOK)) \
	  > $(ECO1_DIR)/eco1.log 2>&1 || { tail -n 30 $(ECO1_DIR)/eco1.log; exit 1; }
	grep '^eco1: ' $(ECO1_DIR)/eco1.log
	cp $(ECO1_RESULTS)/eco1_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/eco1_start.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW_MAKE) $(FLOW_TOOLS) $(FINAL_SETTINGS) do-6_report
	$(ECO1_FLOW_MAKE) $(FINAL_SETTINGS) do-gds
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DIR)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_DIR)/final.v
	cp $(ECO1_RESULTS)/6_final_physical.v $(ECO1_DIR)/final_physical.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_DIR)/final.sdc
	for spef in $(ECO1_RESULTS)/6_final_*.spef; do \
	  cp $$spef $(ECO1_DIR)/final_$${spef##*/6_final_}; \
	done
	cp $(ECO1_REPORTS)/eco1_drc.rpt $(ECO1_DIR)/final_drc.rpt
	cp $(ECO1_LOGS)/6_report.log $(ECO1_DIR)/final.rpt
	cp $(ECO1_RESULTS)/6_final.def $@

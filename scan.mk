# =============================================================================
# scan.mk: scan chains and their shift simulation
# =============================================================================
# Included at the end of the Makefile, after the layout variables.

# stitching runs inside placement
PLACE_INPUTS += flow/scan_stitch.tcl flow/scan_enable.tcl

SCAN_DIR     := $(BUILD)/scan
SCAN_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LAYOUT  ?= $(FLOW_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_DIR)/placed.v
SCAN_RECORD  ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SEED    ?= 1
SCAN_SHIFT_DIR ?= $(SCAN_DIR)/shift

# pclk 300 ps after clk, then before it, as unbalanced trees may place it
SCAN_OFFSETS_PS ?= 300 -300

SCAN_GENERATE = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
                --chains $(SCAN_RECORD) --models $(SCAN_MODELS) \
                --macro-model tb/fakeram_256x128.sv --sdc constraints/shift.sdc \
                --seed $(SCAN_SEED)

.PHONY: scan_netlist scan_shift scan_shift_faults scan_enable

# =============================================================================
# Netlist
# =============================================================================

scan_netlist: $(SCAN_NETLIST)

$(SCAN_DIR)/placed.v: $(PLACE_DEF)
	@mkdir -p $(SCAN_DIR)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/scan_shift.tcl RUN_LOG_NAME_STEM=scan_netlist \
	  LAYOUT_IN=$(abspath $(SCAN_LAYOUT)) NETLIST_OUT=$(abspath $@) \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	test -s $@

# =============================================================================
# Shift simulation
# =============================================================================

# $(call scan_run,FOLDER,PCLK_OFFSET_PS,LOG), exit status in LOG.status
scan_run = { ( cd $(1) && $(call gate_run,files.f,scan_shift_tb,PCLK_OFFSET_PS=$(2)) ) \
             > $(3) 2>&1; echo $$? > $(3).status; }

# The runs at each offset go side by side, one thread each. A run passes
# only with exit status 0 and the testbench's pass line.
scan_shift: $(SCAN_NETLIST)
	$(SCAN_GENERATE) --out $(SCAN_SHIFT_DIR)
	@for offset in $(SCAN_OFFSETS_PS); do \
	  $(call scan_run,$(SCAN_SHIFT_DIR),$$offset,$(SCAN_SHIFT_DIR)/offset$$offset.log) & \
	done; wait; \
	failed=0; \
	for offset in $(SCAN_OFFSETS_PS); do \
	  log=$(SCAN_SHIFT_DIR)/offset$$offset.log; \
	  echo "pclk offset $$offset ps: exit status $$(cat $$log.status), log $$log"; \
	  grep -h 'SCAN SHIFT\|^ERROR' $$log | head -n 5; \
	  if [ "$$(cat $$log.status)" != 0 ] || ! grep -q '^SCAN SHIFT PASS' $$log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan_shift: $$failed of $(words $(SCAN_OFFSETS_PS)) runs failed"; \
	test $$failed -eq 0

# Each fault is planted in a copy of the netlist, and its run must end on
# the testbench's mismatch report, not on a build error. The faults are a
# scan input left open, two neighbouring flops exchanged (seen only in
# the cells, since the output stream is unchanged), and the lockup latch
# bypassed while pclk lags clk.
SCAN_FAULTS := open swap lockup

scan_shift_faults: $(SCAN_NETLIST)
	@for fault in $(SCAN_FAULTS); do \
	  $(SCAN_GENERATE) --fault $$fault --out $(SCAN_DIR)/fault_$$fault \
	    > $(SCAN_DIR)/fault_$$fault.log 2>&1 || exit 1; \
	done
	@for fault in $(SCAN_FAULTS); do \
	  $(call scan_run,$(SCAN_DIR)/fault_$$fault,300,$(SCAN_DIR)/fault_$$fault/run.log) & \
	done; wait; \
	missed=0; \
	for fault in $(SCAN_FAULTS); do \
	  log=$(SCAN_DIR)/fault_$$fault/run.log; \
	  grep -h 'fault:' $(SCAN_DIR)/fault_$$fault.log; \
	  grep -h 'SCAN SHIFT\|^ERROR' $$log | head -n 3; \
	  if [ "$$(cat $$log.status)" != 0 ] && grep -q 'SCAN SHIFT FAIL' $$log; then \
	    echo "$$fault: caught"; \
	  else \
	    echo "$$fault: not caught"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "scan_shift_faults: $$missed of $(words $(SCAN_FAULTS)) faults missed"; \
	test $$missed -eq 0

# =============================================================================
# Scan enable tree
# =============================================================================

# Depth counts the cells from the port to an enable pin. The falling-edge
# pins pass one latch more than the others.
SCAN_ENABLE_DEF        ?= $(LAYOUT_DEF)
SCAN_ENABLE_SPEF       ?= $(LAYOUT_DIR)/final_slow.spef
SCAN_ENABLE_MAX_DEPTH  ?= 5
SCAN_ENABLE_MAX_FANOUT ?= 32

scan_enable: $(SCAN_ENABLE_DEF)
	$(LAYOUT_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable \
	  LAYOUT_IN=$(abspath $(SCAN_ENABLE_DEF)) TIMING_SPEF=$(abspath $(SCAN_ENABLE_SPEF)) \
	  TIMING_SDC=$(CURDIR)/constraints/shift.sdc \
	  MAX_DEPTH=$(SCAN_ENABLE_MAX_DEPTH) MAX_FANOUT=$(SCAN_ENABLE_MAX_FANOUT) \
	  > $(LAYOUT_DIR)/scan_enable.rpt 2>&1; status=$$?; \
	  grep '^scan_enable' $(LAYOUT_DIR)/scan_enable.rpt; \
	  test $$status -eq 0 && grep -q '^scan_enable: PASS' $(LAYOUT_DIR)/scan_enable.rpt

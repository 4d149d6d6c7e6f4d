# =============================================================================
# power.mk: idle power and SRAM clock edges of the steady run
# =============================================================================

ifeq ($(strip $(activity_run)),)
$(error power.mk needs tools/sim.mk, so include it after checks.mk)
endif

.PHONY: idle_power bank_clock_activity

# =============================================================================
# Inputs
# =============================================================================

# idle limit of the specification, section 11
IDLE_POWER_MAX_PERCENT      := 15

# Idle limit of the whole macro, SRAMs included, for the grades with bank
# gates. The other grades clock every SRAM in idle, so their figure is only
# reported.
ifneq ($(filter lp 1500lp lpeco2,$(GRADE)),)
IDLE_MACRO_MAX_MW ?= 10
endif

# With the enable from the channel register, every enabled edge must also
# reach the SRAM, since a late gate clock could drop one.
ifeq ($(GRADE),1500lp)
BANK_CLOCK_EXACT ?= 1
endif

# the share of pins that sign-off asks of its own power run
POWER_MIN_ANNOTATED_PERCENT := 95

# the synthesized netlist until a layout netlist and its SPEF are given
POWER_NETLIST  ?= $(SYNTH_NETLIST)
POWER_SPEF     ?=
POWER_THREADS  ?= 2
# the bench run whose idle and burst windows are judged (+test=steady fills
# the history first)
POWER_WORKLOAD ?= +test=steady

# one folder a netlist and test beside the netlist, so that the runs of
# another are kept
POWER_TEST         = $(or $(patsubst +test=%,%,$(filter +test=%,$(POWER_WORKLOAD))),default)
POWER_DIR          = $(dir $(POWER_NETLIST))power/$(basename $(notdir $(POWER_NETLIST)))/$(POWER_TEST)
POWER_BENCH       := skipper_dcp_tb
POWER_SCOPE       := $(POWER_BENCH)/dut
POWER_PERIOD_NS   := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
POWER_PLUSARGS     = $(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS)
POWER_IDLE_WINDOW  := idle_start_ns idle_end_ns
POWER_BURST_WINDOW := burst_start_ns burst_end_ns
# SRAMs, left out of both powers
POWER_MACROS       = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")

# TT Liberty of every flavour, and the SRAM's single typical view
POWER_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_FAMILIES := AO INVBUF OA SEQ SIMPLE
POWER_FLAVOURS := LVT RVT SLVT
POWER_CELL_LIBS = $(foreach family,$(POWER_FAMILIES),$(foreach flavour,$(POWER_FLAVOURS),\
                    $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_*.lib*)))
POWER_MACRO_LIB = $(SYNTH_MACRO_LIB)
POWER_LIBS      = $(POWER_CELL_LIBS) $(POWER_MACRO_LIB)

POWER_CELLS     = $(POWER_DIR)/cells.v
POWER_SIM_FILES = tb/skipper_dcp_tb.sv tb/fakeram_256x128.sv $(POWER_CELLS) $(POWER_NETLIST)

# =============================================================================
# Workload on the netlist
# =============================================================================

# kept when unchanged, so that an edit of the script does not redo the runs
$(POWER_CELLS): scripts/idle_power.py
	@mkdir -p $(@D)
	python3 scripts/idle_power.py cells --kit-dir $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The full run from unknown registers gives the window figures and must pass
# on the netlist.
$(POWER_DIR)/workload.log: $(POWER_SIM_FILES) $(POWER_DIR)/workload.args
	printf '%s\n' $(abspath $(POWER_SIM_FILES)) > $(POWER_DIR)/netlist.f
	$(call netlist_run,$(POWER_DIR)/netlist.f,$(POWER_BENCH),$(POWER_PLUSARGS)) > $@.new 2>&1 \
	  || { tail -n 20 $@.new; exit 1; }
	grep -q '^BENCH PASS' $@.new || { grep -m 5 '^ERROR\|^BENCH' $@.new; exit 1; }
	mv $@.new $@

# kept when unchanged, so that the run is redone only for other plusargs
$(POWER_DIR)/workload.args: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_PLUSARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each window's run counts from the window start and stops at its end. The
# bank counters print each SRAM's clock and enabled edges of the window.
POWER_ACTIVITY_FILES = $(POWER_SIM_FILES) tests/power/activity_monitor.sv tests/power/bank_clock_counter.sv
POWER_COUNT_ARGS     = $(POWER_PLUSARGS) +bank_clock_from_ps={from_ps}
POWER_ACTIVITY_RUN   = $(call activity_run,$(POWER_DIR)/activity.f,$(POWER_BENCH),$(subst /,.,$(POWER_SCOPE)),$(POWER_COUNT_ARGS))

# =============================================================================
# Power of each window
# =============================================================================

# $(call window_power,WINDOW)
define window_power
	POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(abspath $(POWER_NETLIST)) POWER_TOP=$(DESIGN) \
	POWER_SDC=$(abspath $(FLOW_SDC)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	POWER_SAIF=$(POWER_DIR)/$(1).saif POWER_SCOPE=$(POWER_SCOPE) POWER_MACROS="$(POWER_MACROS)" \
	POWER_OUT=$(POWER_DIR)/$(1) \
	$(LAYOUT_EXE) -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/idle_power.tcl \
	  > $(POWER_DIR)/$(1)_power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$(1)_power.log; echo "idle_power: FAIL"; exit 1; }
endef

# Runs that an earlier call made with the same command and files are taken
# again.
idle_power: $(POWER_DIR)/workload.log
	@test $(words $(POWER_CELL_LIBS)) -eq 15 \
	  || { echo "idle_power: $(words $(POWER_CELL_LIBS)) of 15 TT cell libraries found"; exit 1; }
	printf '%s\n' $(abspath $(POWER_ACTIVITY_FILES)) > $(POWER_DIR)/activity.f
	python3 scripts/idle_power.py activity --log $(POWER_DIR)/workload.log \
	  --command '$(POWER_ACTIVITY_RUN)' --files $(POWER_ACTIVITY_FILES) \
	  --idle $(POWER_IDLE_WINDOW) --burst $(POWER_BURST_WINDOW) --netlist $(POWER_NETLIST) \
	  --scope $(POWER_SCOPE) --out-dir $(POWER_DIR) --jobs $(POWER_THREADS)
	$(call window_power,idle)
	$(call window_power,burst)
	python3 scripts/idle_power.py judge --windows $(POWER_DIR)/windows.txt \
	  --idle $(POWER_DIR)/idle --burst $(POWER_DIR)/burst --netlist $(POWER_NETLIST) \
	  --cells $(POWER_CELLS) $(addprefix --macro ,$(POWER_MACROS)) --max-percent $(IDLE_POWER_MAX_PERCENT) \
	  --min-annotated-percent $(POWER_MIN_ANNOTATED_PERCENT) --macro-lib $(POWER_MACRO_LIB) \
	  $(if $(IDLE_MACRO_MAX_MW),--macro-max-mw $(IDLE_MACRO_MAX_MW)) > $(POWER_DIR)/idle_power.rpt; \
	  status=$$?; cat $(POWER_DIR)/idle_power.rpt; exit $$status

# =============================================================================
# SRAM clock edges
# =============================================================================

# the sixteen SRAMs of the specification, section 10
POWER_MIN_BANKS := 16

# Reads the window runs of idle_power, so it runs after that target and fails
# without its logs.
bank_clock_activity:
	@mkdir -p $(POWER_DIR)
	python3 scripts/bank_clock_activity.py --windows $(POWER_DIR)/windows.txt \
	  --idle-log $(POWER_DIR)/idle_run.log --burst-log $(POWER_DIR)/burst_run.log \
	  --netlist $(POWER_NETLIST) $(addprefix --macro ,$(POWER_MACROS)) --scope $(POWER_SCOPE) \
	  --files $(POWER_ACTIVITY_FILES) --min-banks $(POWER_MIN_BANKS) $(if $(BANK_CLOCK_EXACT),--exact) \
	  > $(POWER_DIR)/bank_clock_activity.rpt; \
	  status=$$?; cat $(POWER_DIR)/bank_clock_activity.rpt; exit $$status

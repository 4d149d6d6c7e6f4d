# =============================================================================
# sim.mk: simulator commands of the project's own checks
# =============================================================================
# Included through checks.mk, after tools.mk has set SIMULATOR.

# =============================================================================
# Four-state runs
# =============================================================================

# $(call four_state_run,FILE_LIST,TOP,SEED,TOP_PARAMETERS)
# Registers and memories start unknown, and $error or a failed assertion
# gives exit status 1.
four_state_run = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads 1 \
                 $(addprefix -G ,$(4))

# =============================================================================
# Gate-level runs
# =============================================================================

# $(call gate_run,FILE_LIST,TOP,TOP_PARAMETERS)
# Timing checks are off, and the testbench annotates its own cell delays.
# A failed assertion or $error gives exit status 1.
gate_run = $(SIMULATOR) sim -f $(1) --top $(2) --threads 1 +notimingchecks \
           $(addprefix -G ,$(3))

# =============================================================================
# Netlist runs
# =============================================================================

# $(call netlist_run,FILE_LIST,TOP,PLUSARGS)
# The kit's cell models run without their specify blocks.
netlist_run = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 1 $(3)

# =============================================================================
# Activity runs
# =============================================================================

# $(call activity_build,FILE_LIST,TOP,FOLDER)
# A two-state build whose $dumpfile writes SAIF toggle counts. The four-state
# simulator writes VCD alone, about 5 GB over the burst, so the counts come
# from this build. The netlist's nets begin with an underscore, which is
# traced only on request.
activity_build  = $(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore \
                  --top-module $(2) -Wno-fatal -j 1 -f $(1) -Mdir $(3)

# $(call activity_binary,TOP,FOLDER)
activity_binary = $(2)/V$(1)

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

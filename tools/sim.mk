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
# The kit's cell models run without their specify blocks. The build is held
# to one thread too, since it otherwise takes every core for a few seconds
# and runs go side by side.
netlist_run = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 1 --build-threads 1 $(3)

# =============================================================================
# Activity runs
# =============================================================================

# $(call activity_run,FILE_LIST,TOP,SCOPE,PLUSARGS)
# The simulator's own counter writes SAIF toggle counts and high times of the
# nets under SCOPE from tick {from_ps} (1 ps) to the end of the run, into
# {activity}. The caller fills in the braces and stops the run at {stop_ns}.
# Registers, memories and the cells' sequential tables start at 0, as in a
# two-state run, so that registers that no reset clears and that the window
# never loads count as steady values and not as unknown time.
activity_run = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 1 --x-initial 0 -initreg 0 \
               --activity-scope $(3) --activity-from {from_ps} --activity {activity} \
               $(4) +activity_stop_ns={stop_ns}

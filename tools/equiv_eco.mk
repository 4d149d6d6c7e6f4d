# =============================================================================
# equiv_eco.mk: a functional ECO's final netlist against the RTL, in two steps
# =============================================================================
# Included by eco/eco2.mk, after tools.mk and equiv.mk.
#
# The hints of a synthesis run describe how that run built its netlist. An
# ECO's final netlist was built by no synthesis run: it is an earlier
# release's netlist with the change added by script. The one-job check of
# equiv.mk (patched RTL against the final netlist, with the hints of the
# level's own synthesis) therefore found no relation between the registers
# and ended without an answer, as did four variants of it (runs/eco2.rst).
#
# The level's equiv_final is taken in two steps instead, each a job of its
# own that only exit status 0 passes:
#
#   1. the level's synthesized netlist against the patched RTL, which is the
#      level's `make equiv` (the job of equiv.mk, with its hints);
#   2. the ECO's final netlist against that synthesized netlist, both
#      netlists, prepared by equiv_netlist.py as for equiv_final, with no
#      hints.
#
# Both jobs are mode replace: every power-up of the later design acts as a
# power-up of the earlier one. The relation is transitive, so the two passes
# together give it for the final netlist against the patched RTL. Step 2
# holds scan_en at 0 and leaves the scan output out, as equiv_final does;
# step 1 holds nothing.
#
# EQUIV_ECO_TIES names pins of the final netlist held low in step 2's copy
# (equiv_netlist.py --tie-low). It is empty in every build; a run with a pin
# of the change tied shows that the step fails on a changed netlist.

EQUIV_ECO_DIR    = $(LAYOUT_DIR)/equiv_eco
EQUIV_ECO_STAMP  = $(LAYOUT_DIR)/equiv_eco.stamp
EQUIV_ECO_TIES  ?=
EQUIV_ECO_PREPARE = python3 tools/equiv_netlist.py --top $(DESIGN) \
                    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
                    $(addprefix --lib ,$(EQUIV_LIBS))

# equiv_final of the level is step 2, whose pass asks for step 1's.
EQUIV_FINAL_PASS = $(EQUIV_ECO_DIR)/equiv.pass

# The stamp holds the netlists' paths and contents and the ties, so that a
# netlist or a tie named on the command line is always taken up.
$(EQUIV_ECO_STAMP): $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB) \
	  tools/equiv_eco.mk tools/equiv_netlist.py,$(abspath $(EQUIV_FINAL_NETLIST)) TIES=$(EQUIV_ECO_TIES))

# The synthesized netlist has neither the scan_en latches nor the chains, so
# only the final netlist's copy takes the latches as buffers.
$(EQUIV_ECO_DIR)/job.yaml: $(EQUIV_ECO_STAMP)
	rm -rf $(EQUIV_ECO_DIR)
	mkdir -p $(EQUIV_ECO_DIR)/in
	$(EQUIV_ECO_PREPARE) $(SYNTH_NETLIST) -o $(EQUIV_ECO_DIR)/in/ref.v
	$(EQUIV_ECO_PREPARE) $(addprefix --transparent-latch ,'$(EQUIV_SCAN_LATCHES)') \
	  $(addprefix --tie-low ,$(EQUIV_ECO_TIES)) $(EQUIV_FINAL_NETLIST) -o $(EQUIV_ECO_DIR)/in/net.v
	echo '/* no boxes beyond the Liberty macros */' > $(EQUIV_ECO_DIR)/in/ref.v.boxes
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    -e '/^hints:/d' $(EQUIV_JOB) > $@.new
	printf '%s\n' $(EQUIV_SCAN_HELD) >> $@.new
	mv $@.new $@

$(EQUIV_ECO_DIR)/equiv.pass: $(EQUIV_ECO_DIR)/job.yaml $(EQUIV_PASS)
	$(call equiv_proof,$(EQUIV_ECO_DIR))

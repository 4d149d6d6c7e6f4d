# =============================================================================
# skipper_dcp_lp_eco2.toml: sign-off of the saturation status level
# =============================================================================

include = ["signoff/skipper_dcp_lp_eco2.limits.toml", "signoff/skipper_dcp.common.toml"]

# sources: release 2.1's RTL with the saturation patch, copied by make
design = "design_lp_eco2.json"

[vars]
synthesis = "build/skipper_dcp_lp_eco2-lanes10"
layout    = "build/skipper_dcp_lp_eco2-lanes10"

[files]
synth = "$synthesis/synth/skipper_dcp.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Outline and pins of release 1.1
# =============================================================================

# The level takes the place of release 2.1 in the row, so the die, the
# signal pins and their order are those of ECO 1.
[frozen]
start  = "build/skipper_dcp-lanes10-eco1/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the saturation status level keeps the outline and pins of release 1.1"

# =============================================================================
# Faults
# =============================================================================

# Each mutant of the change's logic, planted in the patch, must fail the
# saturation run of the bench.

[[fault]]
patch = "tests/faults/saturation_any_apply_clears.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_beat0_only.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_clear_overrun_removed.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_core_reset_clear_removed.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_entry_from_peak_stage.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_high_rail_only.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_i_only.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_low_rail_only.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_no_zero_in_core_reset.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_not_sticky.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_presetn_clears_pclk_reg.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_q_only.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_remap_clear_removed.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_set_stuck_0.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_wrong_entry_xor1.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_wrong_status_slice.patch"
build = "make GRADE=lpeco2 rtl"
fails = "bench"

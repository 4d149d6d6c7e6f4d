# =============================================================================
# skipper_dcp_1500_lp.toml: sign-off of the low-power 1.5 GHz grade
# =============================================================================

include = ["signoff/skipper_dcp_1500_lp.limits.toml", "signoff/skipper_dcp.common.toml"]

# sources: the released RTL with the bank-gate and enable patches, copied by
# make
design = "design_1500_lp.json"

[vars]
synthesis = "build/skipper_dcp_1500_lp-lanes10"
layout    = "build/skipper_dcp_1500_lp-lanes10"

[files]
synth = "$synthesis/synth/skipper_dcp.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# =============================================================================
# Modes
# =============================================================================

# The constraints take the grade's core period, and with it the bound on
# every crossing and asynchronous input, from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "666.6" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "666.6" }

# =============================================================================
# Outline and pins of release 1.1
# =============================================================================

# The grade takes the place of a release 1.1 or 2.0 copy in the row, so the
# die, the signal pins and their order are those of ECO 1.
[frozen]
start  = "build/skipper_dcp-lanes10-eco1/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the low-power 1.5 GHz grade keeps the outline and pins of release 1.1"

# =============================================================================
# check_layout.tcl: legal placement and connected supplies of a layout DEF
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

# every cell and macro legal
check_placement -verbose

# each supply reaches every cell and macro pin from its block pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "check_layout: placement legal, VDD and VSS connected"

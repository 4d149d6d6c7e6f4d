# =============================================================================
# report_timing.tcl: slow-corner timing of a placed DEF
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_IN)
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

puts "timing: setup and hold at SS, wires estimated from placement"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

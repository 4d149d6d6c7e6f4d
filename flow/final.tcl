# =============================================================================
# final.tcl: per-corner SPEF and the netlist with physical cells
# =============================================================================

set results $::env(RESULTS_DIR)

# ASAP7 has one extraction rule set, so every corner takes the extraction
# that the final report has just written.
foreach corner $::env(CORNERS) {
  file copy -force $results/6_final.spef $results/6_final_$corner.spef
}

# taps, fillers and supplies too, for layout against schematic
write_verilog -include_pwr_gnd $results/6_final_physical.v

# =============================================================================
# scan_shift.tcl: Verilog netlist of a placed or routed layout
# =============================================================================

set layout $::env(LAYOUT_IN)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}

write_verilog $::env(NETLIST_OUT)

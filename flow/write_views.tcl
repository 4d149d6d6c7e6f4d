# =============================================================================
# write_views.tcl: Liberty view of one mode and corner, or the abstract
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# =============================================================================
# Liberty view
# =============================================================================

# Only the libraries of this corner are loaded, so that no arc of the view
# mixes corners.
if {[info exists ::env(VIEW_LIB_OUT)]} {
  foreach variable $::env(VIEW_LIB_VARIABLES) {
    foreach lib $::env($variable) {
      read_liberty $lib
    }
  }
  read_def $::env(ROUTED_DEF)
  read_spef $::env(ROUTED_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  puts "views: $::env(VIEW_NAME) on extracted wires"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) \
    $::env(VIEW_LIB_OUT)

  # The port budgets count from the clock arrival at one register near the
  # mean, early or late as the check needs. A view holds no such register,
  # so its two arrivals are written beside the view for the top's budgets.
  set file [open $::env(VIEW_ARRIVAL_OUT) w]
  puts $file "# $::env(VIEW_NAME): arrival at the budget reference register, ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[lsearch -exact $reference -reference_pin] < 0} {
      error "views: $name has no budget reference register"
    }
    set pin [lindex $reference end]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "views: no rising arrival of $name at [get_full_name $pin]"
    }
    puts $file [format "set budget_arrival(%s,early) %8.3f" $name $early]
    puts $file [format "set budget_arrival(%s,late)  %8.3f" $name $late]
    puts "views: $name budget reference [get_full_name $pin], early $early, late $late"
  }
  close $file
}

# =============================================================================
# LEF abstract
# =============================================================================

if {[info exists ::env(VIEW_LEF_OUT)]} {
  if {![info exists ::env(VIEW_LIB_OUT)]} {
    read_def $::env(ROUTED_DEF)
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}

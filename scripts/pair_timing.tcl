# =============================================================================
# pair_timing.tcl: slack of two abutted copies at one corner
# =============================================================================

proc fail {message} {
  puts "pair_timing: cannot time: $message"
  exit 1
}

foreach name {PAIR_MODEL PAIR_CORNER PAIR_LIB_VARIABLES PAIR_TOP PAIR_TOP_NAME PAIR_SDC PAIR_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set model  $::env(PAIR_MODEL)
set corner $::env(PAIR_CORNER)

# =============================================================================
# Design
# =============================================================================

# views with their budget arrivals, or two hierarchical copies of the
# routed netlist with one extraction each
if {[catch {
  foreach variable $::env(PAIR_LIB_VARIABLES) {
    foreach lib $::env($variable) {
      read_liberty $lib
    }
  }
  switch -- $model {
    views {
      read_liberty $::env(VIEW_LIB)
      source $::env(VIEW_ARRIVAL)
      read_verilog $::env(PAIR_TOP)
      link_design $::env(PAIR_TOP_NAME)
    }
    flat {
      read_verilog $::env(ROUTED_NETLIST)
      read_verilog $::env(PAIR_TOP)
      link_design -hier $::env(PAIR_TOP_NAME)
      foreach copy {u_west u_east} {
        read_spef -path $copy $::env(ROUTED_SPEF)
      }
    }
    default {
      error "PAIR_MODEL is $model, not views or flat"
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(PAIR_SDC)
} message]} {
  fail $message
}

# =============================================================================
# Slack
# =============================================================================

# Groups: across the abutment (through the east copy's chain inputs), at
# the pair's own ports, all paths, and on the flat copies the paths between
# registers alone.

# two chains of 81 bits
set abutment [get_pins {u_east/sounding_in_* u_east/prediction_in_*}]
if {[llength $abutment] != 162} {
  fail "[llength $abutment] chain input pins on the east copy, not 162"
}

proc worst_end {paths side} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  switch -- $paths {
    abutment {
      set ends [find_timing_paths -through $::abutment {*}$options]
    }
    ports {
      set ends [concat [find_timing_paths -from [all_inputs -no_clocks] {*}$options] \
                       [find_timing_paths -to [all_outputs] {*}$options]]
    }
    all {
      set ends [find_timing_paths {*}$options]
    }
    registers {
      set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] {*}$options]
    }
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set table [open $::env(PAIR_TABLE) w]
puts $table "model,corner,paths,check,slack_ps,startpoint,endpoint"
set groups {abutment ports all}
if {$model eq "flat"} {
  lappend groups registers
}
foreach paths $groups {
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set end [worst_end $paths $side]
    if {$end eq ""} {
      puts $table "$model,$corner,$paths,$check,,,"
      continue
    }
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    puts $table [format "%s,%s,%s,%s,%.2f,%s,%s" $model $corner $paths $check $slack $start $stop]
    puts [format "pair_timing: %s %s %s %s slack %.1f ps, %s -> %s" \
            $model $corner $paths $check $slack $start $stop]
  }
}
close $table

# worst paths across the abutment
report_checks -through $abutment -path_delay max -format full_clock -fields {slew cap} -digits 1
report_checks -through $abutment -path_delay min -format full_clock -fields {slew cap} -digits 1

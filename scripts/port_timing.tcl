# =============================================================================
# port_timing.tcl: port checks and output delays of one corner
# =============================================================================

proc fail {message} {
  puts "port_timing: cannot measure: $message"
  exit 1
}

foreach name {PORT_SOURCE PORT_LIB_VARIABLES PORT_SDC PORT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set source $::env(PORT_SOURCE)

# =============================================================================
# Design
# =============================================================================

# flat macro, or the view in a wrapper
if {[catch {
  foreach variable $::env(PORT_LIB_VARIABLES) {
    foreach lib $::env($variable) {
      read_liberty $lib
    }
  }
  switch -- $source {
    flat {
      foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
      }
      read_def $::env(ROUTED_DEF)
      read_spef $::env(ROUTED_SPEF)
    }
    view {
      read_liberty $::env(VIEW_LIB)
      read_verilog $::env(VIEW_TOP)
      link_design $::env(VIEW_TOP_NAME)
    }
    default {
      error "PORT_SOURCE is $source, not flat or view"
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
} message]} {
  fail $message
}

# Uncertainty belongs to the top and is left out on both sides. The derates
# stay: the view holds its checks derated and leaves its delays to them.
set_clock_uncertainty 0 [all_clocks]

# =============================================================================
# Measurements
# =============================================================================

# Worst path of each edge and clock at a port. An input gives its required
# time less the data delay inside the macro, which is its setup or hold
# constraint. An output gives its arrival after the rising edge at time 0,
# since a view's path starts at the output pin itself.
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# A latch that borrows reads zero slack, so its input figure is taken at
# the closing edge: the required time less the borrow, plus the most that
# the latch may borrow. A Liberty setup arc holds that limit.
proc closing_required {end port edge} {
  set pin [get_property $end endpoint]
  with_output_to_variable text {
    report_checks -${edge}_from $port -to $pin -path_delay max -format full -digits 4
  }
  if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> most]} {
    fail "no borrowing limit for [get_full_name $port] at [get_full_name $pin]"
  }
  if {![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> actual]} {
    if {[get_property $end slack] <= 0} {
      fail "no borrowed time for [get_full_name $port] at [get_full_name $pin]"
    }
    set actual 0.0
  }
  return [expr {[get_property $end required] - $actual + $most}]
}

# Every borrowing latch reads zero slack, so the worst path names an
# arbitrary latch and hides the flops behind it. The ends are walked in
# slack order, each latch taken at its closing edge, up to the first flop,
# and the smallest margin is kept, as the view writer keeps the largest
# constraint over all ends.
set latch_search 64

proc setup_margin {port edge clock} {
  set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max \
              -group_path_count $::latch_search -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  set margin ""
  set flop_found 0
  foreach item $ranked {
    set end [lindex $item 1]
    set start_time [get_property [lindex [get_property $end points] 0] arrival]
    set delay [expr {[get_property $end arrival] - $start_time}]
    if {[$end is_latch_check]} {
      set end_margin [expr {[closing_required $end $port $edge] - $delay}]
    } else {
      set end_margin [expr {[get_property $end required] - $delay}]
      set flop_found 1
    }
    if {$margin eq "" || $end_margin < $margin} {
      set margin $end_margin
    }
    if {$flop_found} break
  }
  if {!$flop_found && [llength $ends] >= $::latch_search} {
    fail "[get_full_name $port] reaches $::latch_search latches or more before a flop"
  }
  return $margin
}

set table [open $::env(PORT_TABLE) w]
puts $table "kind,port,edge,clock,value_ps"
set rows 0
set latch_rows 0

# every port, clocks and untimed ones included
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $table "clock,$name,,,"
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    # supply pins of the layout
    continue
  }
  set found 0
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        }
        set end [worst_end $ends]
        if {$end eq ""} continue
        set arrival [get_property $end arrival]
        if {$direction eq "input"} {
          if {$side eq "max" && [$end is_latch_check]} {
            set margin [setup_margin $port $edge $clock]
            incr latch_rows
          } else {
            set start_time [get_property [lindex [get_property $end points] 0] arrival]
            set margin [expr {[get_property $end required] - ($arrival - $start_time)}]
          }
          if {$side eq "max"} {
            set kind setup
            set value [expr {$period - $margin}]
          } else {
            set kind hold
            set value $margin
          }
        } else {
          set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
          set value $arrival
        }
        puts $table [format "%s,%s,%s,%s,%.2f" $kind $name $edge $clock_name $value]
        incr rows
        incr found
      }
    }
  }
  if {!$found} {
    puts $table "untimed,$name,,,"
  }
}
close $table
puts "port_timing: $source, $rows figures in $::env(PORT_TABLE), $latch_rows of them past a borrowing latch"

# =============================================================================
# bank_gate_enable.tcl: enable timing of each bank clock gate
# =============================================================================

proc fail {message} {
  puts "bank_gate_enable: cannot measure: $message"
  puts "bank_gate_enable: FAIL"
  exit 1
}

foreach name {LAYOUT_IN TIMING_SDC TIMING_CORNER CTS_CLOCK_LAYER CTS_SRAM_MASTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]

# =============================================================================
# Layout and constraints
# =============================================================================

# One corner a session, so that no arrival mixes corners
if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_IN)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    set wires "extracted wires"
  } else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }
} message]} {
  fail $message
}

# =============================================================================
# Bank gates
# =============================================================================

# A bank gate is the clock gate that drives an SRAM's clock pin, directly or
# through the buffers of the tree.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_SRAM_MASTER)} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate NULL
  for {set step 0} {$step < 8 && $gate eq "NULL" && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq "NULL"} {
    fail "no clock gate ahead of [$inst getName]"
  }
  lappend gates [list [$inst getName] [$gate getName]]
}
if {[llength $gates] == 0} {
  fail "no $::env(CTS_SRAM_MASTER) in the layout"
}

# =============================================================================
# Enable paths
# =============================================================================

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc path_of {pin check} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

set failed 0
set worst_setup ""
set worst_hold ""
set rows {}
foreach entry $gates {
  lassign $entry sram gate
  set enable_pin $gate/ENA
  set setup_path [path_of $enable_pin max]
  set hold_path  [path_of $enable_pin min]
  if {$setup_path eq "" || $hold_path eq ""} {
    fail "no timed path to $enable_pin"
  }
  set setup [get_property $setup_path slack]
  set hold  [get_property $hold_path slack]
  set launch_cell [get_full_name [get_cells -of_objects [get_property $setup_path startpoint]]]
  set launch_clock_pin [get_pins -of_objects [get_cells $launch_cell] -filter "is_clock"]
  if {[llength $launch_clock_pin] != 1} {
    fail "no clock pin on the enable's launch register $launch_cell"
  }
  lappend rows [list $gate $launch_cell [get_full_name $launch_clock_pin] $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr failed
  }
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $gate]
  }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $gate]
  }
}

puts "bank_gate_enable: enable of each bank gate at $corner_name, $wires"
report_checks -to [get_pins [lindex $worst_setup 1]/ENA] -path_delay max -digits 1 \
  -fields {slew cap fanout}
report_checks -to [get_pins [lindex $worst_hold 1]/ENA] -path_delay min -digits 1

# Arrivals are nominal, as in the tree's own report, and slacks keep the
# derates.
unset_timing_derate
puts [format "bank_gate_enable: %-44s %-32s %8s %8s %8s %8s %8s" \
        gate launch gate_clk launch_clk offset setup hold]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row gate launch_cell launch_clock_pin setup hold
  set gate_clock   [clock_arrival $gate/CLK]
  set launch_clock [clock_arrival $launch_clock_pin]
  puts [format "bank_gate_enable: %-44s %-32s %8.1f %8.1f %8.1f %8.1f %8.1f" \
          [string map {\\ ""} $gate] [string map {\\ ""} $launch_cell] \
          $gate_clock $launch_clock [expr {$launch_clock - $gate_clock}] $setup $hold]
}
puts [format "bank_gate_enable: %d gates, worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
        [llength $rows] [lindex $worst_setup 0] [string map {\\ ""} [lindex $worst_setup 1]] \
        [lindex $worst_hold 0] [string map {\\ ""} [lindex $worst_hold 1]]]
if {$failed > 0} {
  puts "bank_gate_enable: $failed gates with negative enable slack"
  puts "bank_gate_enable: FAIL"
  exit 1
}
puts "bank_gate_enable: PASS"

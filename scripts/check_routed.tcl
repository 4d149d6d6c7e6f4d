# =============================================================================
# check_routed.tcl: one session of the routed-layout check
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# =============================================================================
# Layout
# =============================================================================

proc check_layout {} {
  read_def $::env(LAYOUT_IN)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set grid  [$tech getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }

  # macros placed, inside the die, on grid, upright and apart
  set macros     {}
  set unplaced   0
  set outside    0
  set off_grid   0
  set turned     0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {![$inst isPlaced]} {
      incr unplaced
      puts "check_routed: macro [$inst getName] unplaced"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr outside
      puts "check_routed: macro [$inst getName] outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      incr off_grid
      puts "check_routed: macro [$inst getName] off the manufacturing grid"
    }
    # ASAP7 has one gate direction, so a macro may be mirrored but not turned
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      incr turned
      puts "check_routed: macro [$inst getName] turned [$inst getOrient]"
    }
  }
  set overlaps 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
        puts "check_routed: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "check_routed: macros [llength $macros]"
  puts "check_routed: macro_faults [expr {$unplaced + $outside + $off_grid + $turned + $overlaps}]"

  # every cell legal
  set placement_faults 0
  if {[catch {check_placement -verbose} message]} {
    puts "check_routed: check_placement: $message"
    set placement_faults 1
  }
  puts "check_routed: placement_faults $placement_faults"

  # supply pins on supply nets, and each supply net in one piece
  set supply_pins  0
  set open_supply  0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supply
        if {$open_supply <= 20} {
          puts "check_routed: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  puts "check_routed: supply_pins $supply_pins"
  puts "check_routed: unconnected_supply_pins $open_supply"
  set grid_faults 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "check_routed: check_power_grid [$net getName]: $message"
      incr grid_faults
    }
  }
  puts "check_routed: supply_grid_faults $grid_faults"

  # signal nets with two or more pins and no wire
  set signal_nets 0
  set unrouted    0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "check_routed: net [$net getName] unrouted"
      }
    }
  }
  puts "check_routed: signal_nets $signal_nets"
  puts "check_routed: unrouted_nets $unrouted"

  # wires that miss a pin count as well
  set disconnected 0
  if {[catch {design_is_routed -verbose} routed]} {
    puts "check_routed: design_is_routed: $routed"
    set disconnected 1
  } elseif {!$routed} {
    set disconnected 1
  }
  puts "check_routed: routing_incomplete $disconnected"
}

# =============================================================================
# Timing
# =============================================================================

proc check_timing {} {
  set corner $::env(CHECK_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_IN)
  read_spef $::env(CHECK_SPEF)

  # The timer's warnings while the constraints are read are counted from
  # the log between these two lines.
  set ::clock_tree_built 1
  puts "check_routed: constraints begin"
  if {[catch {source $::env(CHECK_SDC)} message]} {
    puts "check_routed: constraints failed: $message"
    return
  }
  puts "check_routed: constraints end"

  puts "check_routed: setup check begin"
  check_setup -verbose
  puts "check_routed: setup check end"

  # Spare flops keep their clock pin tied until a metal-only fix uses them,
  # so the timer counts them as unclocked. They are counted here by their
  # prefix, so that exactly that many are excused.
  set spare_clocks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      incr spare_clocks
    }
  }
  puts "check_routed: spare_clock_pins $spare_clocks"

  # The layout tool's timer lists an input port that drives nothing as an
  # unconstrained endpoint, where sign-off's timer does not. Such ports are
  # named here, so that they are reported apart.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      puts "check_routed: unloaded_input [$bterm getName]"
    }
  }

  puts [format "check_routed: setup_wns_ps %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts [format "check_routed: setup_tns_ps %.2f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts [format "check_routed: hold_wns_ps %.2f"  [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts [format "check_routed: hold_tns_ps %.2f"  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  report_checks -path_delay max -format end -slack_max 0 -group_path_count 50
  report_checks -path_delay min -format end -slack_max 0 -group_path_count 50
}

# =============================================================================
# Session
# =============================================================================

switch $::env(CHECK_PART) {
  layout  { check_layout }
  timing  { check_timing }
  default { error "check_routed: no part $::env(CHECK_PART)" }
}
puts "check_routed: session end"

# =============================================================================
# cts.tcl: SRAM clocks, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]

# True when a clock leaf net is reached from the clk port through buffers
# and an even number of inverters, with no clock gate on the way.
proc ungated_leaf {net} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

# Each SRAM joins the ungated leaf net that clocks its own bank's registers
# and whose driver stands nearest its clock pin. The bank's enable and write
# launch registers beside the macro's pins are the ungated ones, so the macro
# and its strobes see the same edge.
set registers_of {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set cut  [string last . $name]
  if {$cut > 0} {
    dict lappend registers_of [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry sram_name old_net
  set sram   [$block findInst $sram_name]
  set pin    [$sram findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  set box    [$pin getBBox]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  set module [string range $sram_name 0 [expr {[string last . $sram_name] - 1}]]
  if {![dict exists $registers_of $module]} {
    error "cts: no registers beside $sram_name"
  }
  set best      NULL
  set best_dist 0
  set seen      {}
  foreach inst [dict get $registers_of $module] {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {![ungated_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $dist < $best_dist} {
          set best      $net
          set best_dist $dist
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no ungated leaf among the registers beside $sram_name"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, driver %.1f um away" \
          $sram_name [$best getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}

# =============================================================================
# Port budgets from the built tree
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the clocks are propagated, so the constraints are read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# =============================================================================
# Timing repair
# =============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# =============================================================================
# Clock nets above the leaves
# =============================================================================

# The tree was balanced on clock wire estimated on M5, so every clock net
# that drives only buffers, inverters and clock gates (root, trunk, gate
# inputs and outputs, buffer to buffer) is kept on M5 to M7 at double
# spacing, away from the dense signal layers. The leaf nets still route on
# M2 and up. The floorplan stored the platform's clock range (M4), so the
# range is set again here, where the database carries it to the router.
proc tree_cell_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match ICG* $master]} {
    return [expr {$pin eq "CLK" ? [$inst findITerm GCLK] : ""}]
  }
  if {$pin ne "A" || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return $output
    }
  }
  return ""
}

set trunk_nets {}
set leaf_count 0
set queue {}
foreach port {clk pclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [tree_cell_output $iterm]
    if {$output eq ""} {
      set leaf 1
    } elseif {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  if {$leaf} {
    incr leaf_count
  } else {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  error "cts: no clock net above the leaves"
}

# The flow unsets the routing layer variables in this stage, so the signal
# range comes from the database.
set tech        [[ord::get_db] getTech]
set signal_low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set trunk_low   $::env(CTS_CLOCK_LAYER)
set trunk_high  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $signal_low-$trunk_high -clock $trunk_low-$trunk_high

create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "cts: %d clock nets above the leaves on %s to %s with rule clock_trunk, %d leaf nets" \
        [llength $trunk_nets] $trunk_low $trunk_high $leaf_count]

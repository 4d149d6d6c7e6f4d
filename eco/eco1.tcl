# =============================================================================
# eco1.tcl: metal-only reroute of the clock trunk
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set tech   [[ord::get_db] getTech]

if {![info exists ::env(ECO_NET_LAYERS_HOOK)] || ![file exists $::env(ECO_NET_LAYERS_HOOK)]} {
  error "eco1: ECO_NET_LAYERS_HOOK names no file"
}
source $::env(ECO_NET_LAYERS_HOOK)

# the trunk's layers, as the tree step set them
set trunk_low   $::env(CTS_CLOCK_LAYER)
set trunk_high  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set trunk_level [[$tech findLayer $trunk_low] getRoutingLevel]

# =============================================================================
# Procedures
# =============================================================================

# the cell behind a clock tree input pin, or "" for a sink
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

# wire below the trunk layers in um, along the centre line
proc low_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set low  0
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op <= 3} {
      set last ""
    } elseif {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {$op == 5} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$last ne "" && [[$decoder getLayer] getRoutingLevel] < $::trunk_level} {
        incr low [expr {abs([lindex $point 0] - [lindex $last 0]) \
                          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {$low / double($::dbu)}]
}

# master, place, orientation, status and nets of every cell
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $state
}

# the wire of every signal net, as the decoder reads it
proc wire_text {block} {
  set texts {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set text {}
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != 12} {
        switch -- $op {
          0 - 1 - 2 - 3 {
            lappend text $op [[$decoder getLayer] getName]
          }
          4 {
            lappend text $op [$decoder getPoint]
          }
          5 {
            lappend text $op [$decoder getPoint_ext]
          }
          6 {
            lappend text $op [[$decoder getVia] getName]
          }
          7 {
            lappend text $op [[$decoder getTechVia] getName]
          }
          8 {
            lappend text $op [$decoder getRect]
          }
          default {
            lappend text $op
          }
        }
      }
    }
    dict set texts [$net getName] $text
  }
  return $texts
}

# =============================================================================
# Clock nets above the leaves that the router takes for leaf nets
# =============================================================================

# The global router holds only clock nets that reach no register clock pin to
# the clock layer range. A clock gate's CLK counts as one, so the nets that
# feed the gates were routed as leaf nets, on M2 and up.
set gate_feeds {}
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
  set leaf  0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [tree_cell_output $iterm]
    if {$output eq ""} {
      set leaf 1
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
    if {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  if {!$leaf && $gates > 0} {
    lappend gate_feeds $net
  }
}
if {[llength $gate_feeds] == 0} {
  error "eco1: no clock net above the leaves feeds a clock gate"
}

foreach net $gate_feeds {
  puts [format "eco1: before %-24s %2d pins, %6.2f um below %s" \
          [$net getName] [llength [$net getITerms]] [low_wire $net] $trunk_low]
}

# =============================================================================
# Reroute
# =============================================================================

set cells_before [cell_state $block]
set wires_before [wire_text $block]

global_route -start_incremental
keep_nets_on_layers $gate_feeds $trunk_low $trunk_high
foreach net $gate_feeds {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
if {![design_is_routed]} {
  error "eco1: nets left unrouted"
}

# =============================================================================
# Metal only
# =============================================================================

if {[cell_state $block] ne $cells_before} {
  error "eco1: a cell was added, removed, resized, moved or rewired"
}

set wires_after [wire_text $block]
set rerouted {}
dict for {name shapes} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
    lappend rerouted $name
  }
}
set targets [lmap net $gate_feeds {$net getName}]
set moved   {}
foreach name $rerouted {
  if {$name ni $targets} {
    lappend moved $name
  }
}

foreach net $gate_feeds {
  puts [format "eco1: after  %-24s %2d pins, %6.2f um below %s" \
          [$net getName] [llength [$net getITerms]] [low_wire $net] $trunk_low]
}
puts [format "eco1: %d nets rerouted, %d of the %d clock nets that feed a gate and %d neighbours" \
        [llength $rerouted] [expr {[llength $rerouted] - [llength $moved]}] [llength $targets] \
        [llength $moved]]
puts "eco1: neighbours [lsort $moved]"
puts "eco1: cells unchanged"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

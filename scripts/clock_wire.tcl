# =============================================================================
# clock_wire.tcl: routed clock wire by layer, level and rule
# =============================================================================

proc fail {message} {
  puts "clock_wire: cannot measure: $message"
  puts "clock_wire: FAIL"
  exit 1
}

foreach name {LAYOUT_IN CLOCK_PORTS CLOCK_TRUNK_LAYER CLOCK_STUB_ALLOWANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set trunk_layer $::env(CLOCK_TRUNK_LAYER)
set allowance   $::env(CLOCK_STUB_ALLOWANCE)

if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_IN)
} message]} {
  fail $message
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[$block getDb] getTech]

# routing layers in order, and the level of the lowest trunk layer
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set trunk_level [lsearch -exact $layers $trunk_layer]
if {$trunk_level < 0} {
  fail "$trunk_layer is not a routing layer"
}

# =============================================================================
# Clock nets from the ports
# =============================================================================

# A net is a tree node when it enters a buffer, an inverter or a clock gate,
# and a leaf when any load is something else: a register, a macro or logic.
proc tree_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        return $output
      }
    }
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  return ""
}

set level_of {}
set root_of  {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name  [$net getName]
    if {[dict exists $level_of $name]} {
      continue
    }
    set level non_leaf
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set output [tree_output $iterm]
      if {$output eq ""} {
        set level leaf
      } elseif {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$loads == 0} {
      fail "clock net $name drives nothing"
    }
    dict set level_of $name $level
    dict set root_of  $name $port
  }
}

# =============================================================================
# Wire by layer
# =============================================================================

# Lengths follow the wire's centre line from point to point. Patches (RECT)
# and vias add no length. A path's rule comes after its first point and holds
# until the next path.
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set rule default
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        set last ""
        set rule default
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$op == 5} {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) \
                              + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths "[[$decoder getLayer] getName] $rule" $length
        }
        set last $point
      }
      11 {
        set layer_rule [$decoder getRule]
        if {$layer_rule ne "NULL" && [$layer_rule getNonDefaultRule] ne "NULL"} {
          set rule [[$layer_rule getNonDefaultRule] getName]
        }
      }
    }
  }
  return $lengths
}

set totals     {}
set rules      {}
set net_counts {}
set unrouted   {}
set low_nets   {}
set low_total  0.0
set over       {}
foreach {name level} $level_of {
  set net [$block findNet $name]
  dict incr net_counts $level
  set assigned [$net getNonDefaultRule]
  if {$assigned ne "NULL"} {
    dict incr net_counts "$level [$assigned getName]"
  }
  set lengths [wire_by_layer $net]
  if {[dict size $lengths] == 0} {
    lappend unrouted $name
    continue
  }
  set low 0
  foreach {key length} $lengths {
    lassign $key layer rule
    dict set rules $rule 1
    dict incr totals "$layer $level $rule" $length
    if {[lsearch -exact $layers $layer] < $trunk_level} {
      incr low $length
    }
  }
  # A port needs its access stub too, so it counts as a pin.
  if {$level eq "non_leaf" && $low > 0} {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set low_um [expr {$low / double($dbu)}]
    set low_total [expr {$low_total + $low_um}]
    lappend low_nets [list $name $pins $low_um]
    if {$low_um > $allowance * $pins} {
      lappend over [list $name $pins $low_um]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set rule_names [lsort [dict keys $rules]]
puts [format "clock_wire: %s, clock nets %d (leaf %d, non-leaf %d) from %s" \
        [file tail $::env(LAYOUT_IN)] [dict size $level_of] \
        [expr {[dict exists $net_counts leaf] ? [dict get $net_counts leaf] : 0}] \
        [expr {[dict exists $net_counts non_leaf] ? [dict get $net_counts non_leaf] : 0}] \
        $::env(CLOCK_PORTS)]
foreach key [lsort [dict keys $net_counts "* *"]] {
  puts [format "clock_wire: %s nets with rule %s: %d" {*}$key [dict get $net_counts $key]]
}

set header [format "%-6s" layer]
foreach level {leaf non_leaf} {
  foreach rule $rule_names {
    append header [format " %18s" "$level/$rule"]
  }
}
puts "clock_wire: length in um"
puts "clock_wire: $header"
set sums {}
foreach layer $layers {
  set line [format "%-6s" $layer]
  set any 0
  foreach level {leaf non_leaf} {
    foreach rule $rule_names {
      set length 0
      if {[dict exists $totals "$layer $level $rule"]} {
        set length [dict get $totals "$layer $level $rule"]
        set any 1
      }
      dict incr sums "$level $rule" $length
      append line [format " %18.1f" [expr {$length / double($dbu)}]]
    }
  }
  if {$any} {
    puts "clock_wire: $line"
  }
}
set line [format "%-6s" total]
foreach level {leaf non_leaf} {
  foreach rule $rule_names {
    append line [format " %18.1f" [expr {[dict get $sums "$level $rule"] / double($dbu)}]]
  }
}
puts "clock_wire: $line"

foreach entry [lrange [lsort -real -decreasing -index 2 $low_nets] 0 9] {
  puts [format "clock_wire: non-leaf %s, %d pins, %.2f um below %s" {*}$entry $trunk_layer]
}
puts [format "clock_wire: non-leaf wire below %s %.1f um on %d nets, allowance %.2f um a pin" \
        $trunk_layer $low_total [llength $low_nets] $allowance]

# =============================================================================
# Verdict
# =============================================================================

set failed 0
if {![dict exists $net_counts non_leaf]} {
  puts "clock_wire: no non-leaf clock net found"
  set failed 1
}
foreach name $unrouted {
  puts "clock_wire: $name has no wire"
  set failed 1
}
foreach entry $over {
  puts [format "clock_wire: %s, %d pins, %.2f um below %s, over the allowance  FAIL" \
          {*}$entry $trunk_layer]
  set failed 1
}
if {$failed} {
  puts "clock_wire: FAIL"
  exit 1
}
puts "clock_wire: PASS"

# =============================================================================
# scan_enable.tcl: depth, fanout and arrival of the scan_en tree
# =============================================================================

proc fail {message} {
  puts "scan_enable: cannot measure: $message"
  puts "scan_enable: FAIL"
  exit 1
}

foreach name {LAYOUT_IN TIMING_SDC TIMING_SPEF MAX_DEPTH MAX_FANOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set max_depth  $::env(MAX_DEPTH)
set max_fanout $::env(MAX_FANOUT)

# =============================================================================
# Layout and constraints
# =============================================================================

if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_IN)
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
} message]} {
  fail $message
}

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "port scan_en drives no net"
}

# =============================================================================
# Tree
# =============================================================================

# Nets reached from the port through buffers, inverters and latches, with
# the cells passed and the inversions on the way.
set levels [dict create [[$port getNet] getName] {0 0}]
set fanout [dict create]
set reached {}
set latches {}
set frontier [list [$port getNet]]
while {[llength $frontier] > 0} {
  set following {}
  foreach net $frontier {
    lassign [dict get $levels [$net getName]] depth parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output Y
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        set output Q
        lappend latches $inst
      }
      if {$output eq ""} {
        dict set reached "[$inst getName]/$pin" [list $depth $parity $master]
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [dict exists $levels [$next getName]]} {
        continue
      }
      dict set levels [$next getName] [list [expr {$depth + 1}] \
                                        [expr {($parity + [string match INV* $master]) % 2}]]
      lappend following $next
    }
    dict set fanout [$net getName] $loads
  }
  set frontier $following
}

# every SE pin of a scan flop or clock gate, reached without inversion
set enable_count 0
set missing  0
set inverted 0
set other    0
set spares   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF[HL]|ICG)} $master]} {
    continue
  }
  # Spare flops keep scan_en tied until a metal-only fix uses them.
  if {[string match spare_* [$inst getName]] && [regexp {^SDF[HL]} $master]} {
    incr spares
    continue
  }
  set name "[$inst getName]/SE"
  incr enable_count
  if {![dict exists $reached $name]} {
    incr missing
    if {$missing <= 10} {
      puts "scan_enable: $name not reached from scan_en"
    }
  } elseif {[lindex [dict get $reached $name] 1]} {
    incr inverted
    if {$inverted <= 10} {
      puts "scan_enable: $name takes scan_en inverted"
    }
  }
}
if {$spares > 0} {
  puts "scan_enable: $spares spare flops (spare_*) skipped, since their scan enable is tied until a fix uses them"
}
dict for {name entry} $reached {
  if {![regexp {/SE$} $name]} {
    incr other
    puts "scan_enable: scan_en also drives $name ([lindex $entry 2])"
  }
}

set depth 0
dict for {name entry} $reached {
  set depth [expr {max($depth, [lindex $entry 0])}]
}
set widest ""
dict for {name loads} $fanout {
  if {$widest eq "" || $loads > [dict get $fanout $widest]} {
    set widest $name
  }
}
set over 0
dict for {name loads} $fanout {
  if {$loads > $max_fanout} {
    incr over
    if {$over <= 10} {
      puts "scan_enable: net $name drives $loads pins, over $max_fanout"
    }
  }
}
set cells [expr {[dict size $levels] - 1}]

# =============================================================================
# Enable latches
# =============================================================================

# Each latch must hang on a leaf of the built clk tree, so that it closes
# with the registers around it. One left on the port's net would open ahead
# of the falling-edge flops that it feeds.
set latch_misses 0
foreach latch $latches {
  set clock_net [[$latch findITerm CLK] getNet]
  set driver ""
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK" || $driver eq ""} {
    incr latch_misses
    puts "scan_enable: [$latch getName] is not clocked from a clock tree buffer"
  } else {
    puts "scan_enable: [$latch getName] clocked by [$clock_net getName] from $driver"
  }
}

# =============================================================================
# Timing at the enable pins
# =============================================================================

# Arrival counts from the rising clk edge, as the port's input delay does.
set enable_pins  [get_pins -hierarchical */SE]
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
set latest  ""
set setup   ""
set hold    ""
foreach {delay variable} {max setup min hold} {
  foreach path [sta::find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $enable_pins \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {[set $variable] eq "" || $slack < [set $variable]} {
      set $variable $slack
    }
    if {$delay eq "max"} {
      set arrival [expr {[$path data_arrival_time] * 1e12}]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name [$path pin]]]
      }
    }
  }
}
if {$latest eq "" || $hold eq ""} {
  fail "no timed path from scan_en to the enable pins"
}

# hold at each latch's closing edge, and from the latch to its enable pins
set latch_hold ""
set behind_hold ""
foreach latch $latches {
  foreach {from to variable} [list [get_ports scan_en] [get_pins [$latch getName]/D] latch_hold \
                                   [get_pins [$latch getName]/CLK] $enable_pins behind_hold] {
    set paths [sta::find_timing_paths -path_delay min -from $from -to $to \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "no hold path from [get_full_name $from] to [$latch getName]"
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    if {[set $variable] eq "" || $slack < [set $variable]} {
      set $variable $slack
    }
  }
}

# =============================================================================
# Summary
# =============================================================================

proc verdict {value limit} {
  return [expr {$value <= $limit ? "pass" : "FAIL"}]
}

puts [format "scan_enable: %d enable pins, %d cells in %d nets" $enable_count $cells [dict size $levels]]
puts [format "scan_enable: depth %d cells (limit %d) %s" $depth $max_depth [verdict $depth $max_depth]]
puts [format "scan_enable: largest fanout %d on %s (limit %d) %s" \
        [dict get $fanout $widest] $widest $max_fanout [verdict $over 0]]
puts [format "scan_enable: pins not reached %d, inverted %d, other loads %d %s" $missing $inverted $other \
        [verdict [expr {$missing + $inverted + $other}] 0]]
puts [format "scan_enable: port arrival %.1f ps, latest at the enable pins %.1f ps on %s" \
        $port_arrival {*}$latest]
puts [format "scan_enable: tree delay %.1f ps at SS" [expr {[lindex $latest 0] - $port_arrival}]]
puts [format "scan_enable: worst slack from scan_en, setup %.1f ps, hold %.1f ps" $setup $hold]
if {[llength $latches] > 0} {
  puts [format "scan_enable: %d enable latches, %d off the clock tree %s" [llength $latches] \
          $latch_misses [verdict $latch_misses 0]]
  puts [format "scan_enable: hold at the latches %.1f ps, behind them %.1f ps at SS %s" \
          $latch_hold $behind_hold [verdict [expr {min($latch_hold, $behind_hold) < 0}] 0]]
}

if {$depth > $max_depth || $over > 0 || $missing + $inverted + $other > 0 || $latch_misses > 0
    || ($latch_hold ne "" && min($latch_hold, $behind_hold) < 0)} {
  puts "scan_enable: FAIL"
  exit 1
}
puts "scan_enable: PASS"

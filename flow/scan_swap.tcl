# =============================================================================
# scan_swap.tcl: plain flops to their scan twins
# =============================================================================
# Runs after the floorplan. The chains are stitched after global placement,
# so the scan inputs stay open here.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en drives no net"
}

# Each twin stores what the plain flop stores: both sample !D into QN, so
# the swap keeps every register's polarity.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} {SDFLx\1_ASAP7_75t_\2}
}
# Only the registers with an asynchronous clear may keep a flop without a twin.
set non_scan_allowed {^DFFASRHQNx1_ASAP7_75t_}

# =============================================================================
# Flops
# =============================================================================

set swapped  {}
set non_scan {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  set twin ""
  foreach {pattern replacement} $twins {
    if {[regsub $pattern $name $replacement result]} {
      set twin $result
      break
    }
  }
  if {$twin eq ""} {
    if {[regexp $non_scan_allowed $name]} {
      lappend non_scan [$inst getName]
      continue
    }
    error "scan_swap: [$inst getName] ($name) has no scan twin"
  }

  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan_swap: no master $twin"
  }

  set instance_name [$inst getName]
  set location      [$inst getLocation]
  set orient        [$inst getOrient]
  set status        [$inst getPlacementStatus]
  set connections   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $instance_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped $twin
}

# =============================================================================
# Clock gates
# =============================================================================

# Synthesis ties the test pin of the gates that it infers low. Tie it to
# scan_en, as the unit gates are, so every register clocks during shift.
set gates_tied 0
set unused_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$net ne "NULL" && $tie eq ""} {
    error "scan_swap: test pin of [$inst getName] is driven by logic on [$net getName]"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_tied
  if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend unused_ties $tie $net
  }
}

# only after the loop, which still holds them
foreach {tie net} $unused_ties {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
set ties_removed [expr {[llength $unused_ties] / 2}]

# =============================================================================
# Summary
# =============================================================================

set total 0
dict for {twin count} $swapped {
  puts [format "scan_swap: %6d %s" $count $twin]
  incr total $count
}
puts "scan_swap: $total flops swapped, [llength $non_scan] left without scan"
foreach name $non_scan {
  puts "scan_swap:   non-scan $name"
}
puts "scan_swap: $gates_tied clock gates tied to scan_en, $ties_removed tie cells removed"

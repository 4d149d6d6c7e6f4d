# =============================================================================
# scan_stitch.tcl: eight scan chains stitched by location
# =============================================================================
# Runs after global placement. Hooks are sourced inside a procedure, so the
# state that the procedures below share is kept in the global namespace.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set gate_master  AND2x2_ASAP7_75t_L
set port_master  BUFx2_ASAP7_75t_L
# a rising-edge source holds its bit through a latch open while its clock
# is low, a falling-edge source through one open while it is high
set lockup_master {rise DLLx1_ASAP7_75t_L fall DHLx1_ASAP7_75t_L}

# synchronizer first stages, as the crossing entries name them
set first_stage_pattern {*_sync.stage1_reg*}

set ::stitch_block $block
set ::clock_cache  [dict create]

# =============================================================================
# Procedures
# =============================================================================

# Clock port and parity of inversions behind a clock net, through clock
# gates, buffers and inverters.
proc clock_source {net} {
  set name [$net getName]
  if {[dict exists $::clock_cache $name]} {
    return [dict get $::clock_cache $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  if {$source eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input CLK
      set invert 0
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
      set invert 0
    } elseif {[regexp {^INV} $master]} {
      set input A
      set invert 1
    } else {
      error "scan_stitch: clock net $name is driven by $master"
    }
    lassign [clock_source [[$inst findITerm $input] getNet]] port parity
    set source [list $port [expr {($parity + $invert) % 2}]]
  }
  dict set ::clock_cache $name $source
  return $source
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Manhattan length of units in order, from one point and to another; either
# point may be empty.
proc path_length {units from to} {
  set length 0
  set last $from
  foreach unit $units {
    set here [lrange $unit 0 1]
    if {$last ne ""} {
      set length [expr {$length + [distance $last $here]}]
    }
    set last $here
  }
  if {$to ne "" && $last ne ""} {
    set length [expr {$length + [distance $last $to]}]
  }
  return $length
}

# Units {x y members} in a boustrophedon over horizontal bands. Several band
# heights and both directions are tried, and the shortest path from one
# point and to the other wins.
proc order_units {units from to} {
  if {[llength $units] < 2} {
    return $units
  }
  set dbu [$::stitch_block getDbUnitsPerMicron]
  set bottom [lindex [lsort -integer -index 1 $units] 0 1]
  set best ""
  set best_length 0
  foreach band_um {1.08 2.16 3.24 4.32 6.48 8.64 12.96} {
    set band [expr {round($band_um * $dbu)}]
    set keyed {}
    foreach unit $units {
      set row [expr {([lindex $unit 1] - $bottom) / $band}]
      set x   [lindex $unit 0]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set forward {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend forward $item
    }
    set forward [lsort -integer -index 0 $forward]
    set order {}
    foreach item $forward {
      lappend order [lindex $item 2]
    }
    foreach candidate [list $order [lreverse $order]] {
      set length [path_length $candidate $from $to]
      if {$best eq "" || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
  }
  return $best
}

# flops whose D pin a net reaches through buffers and inverters
proc data_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth > 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[data_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create $::stitch_block $name]
  if {$net eq "NULL"} {
    error "scan_stitch: cannot create net $name"
  }
  return $net
}

proc new_inst {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no master $master_name"
  }
  set inst [odb::dbInst_create $::stitch_block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# output net of a cell, created when the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Ports
# =============================================================================

set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "scan_stitch: port test_mode drives no net"
}

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach {port list} {scan_in scan_inputs scan_out scan_outputs} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $port\[$chain\]"
    }
    lappend $list $bterm
  }
}

# =============================================================================
# Scan flops by clock and edge
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> level]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [clock_source $clock_net] clock parity
  set edge [expr {($level eq "H") != $parity ? "rise" : "fall"}]
  dict set flops [$inst getName] [list $inst $clock $edge]
}

# A synchronizer's first stage goes straight ahead of its second stage, so
# that it feeds nothing but that stage.
set second_stage [dict create]
dict for {name flop} $flops {
  if {![string match $first_stage_pattern $name]} {
    continue
  }
  set found [data_loads [output_net [lindex $flop 0] QN] 3]
  if {[llength $found] != 1 || ![dict exists $flops [lindex $found 0]]} {
    error "scan_stitch: first stage $name feeds [llength $found] flops"
  }
  dict set second_stage $name [lindex $found 0]
}
set paired [dict values $second_stage]

# Units are single flops, or synchronizer pairs, at the first flop's place.
set units [dict create]
dict for {name flop} $flops {
  if {[lsearch -exact $paired $name] >= 0} {
    continue
  }
  lassign $flop inst clock edge
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    set partner [dict get $flops [dict get $second_stage $name]]
    if {[lrange $partner 1 2] ne [list $clock $edge]} {
      error "scan_stitch: synchronizer $name changes clock or edge"
    }
    lappend members [lindex $partner 0]
  }
  dict lappend units "$clock $edge" [concat [center $inst] [list $members]]
}

set groups [lsort [dict keys $units]]
foreach group $groups {
  if {$group ni {"clk fall" "clk rise" "pclk rise"}} {
    error "scan_stitch: no chain order for flops on $group"
  }
}
set flop_count [dict size $flops]
puts "scan_stitch: $flop_count scan flops"
foreach group $groups {
  set count 0
  foreach unit [dict get $units $group] {
    incr count [llength [lindex $unit 2]]
  }
  puts [format "scan_stitch: %6d on %s" $count $group]
}

# =============================================================================
# Chains by column
# =============================================================================

# Every pclk flop goes on the last chain, behind its clk flops, so that a
# single lockup latch covers the only change of clock and the shift
# constraints can time that chain's scan_out against pclk. The chain takes
# the column that holds the median pclk flop, and the other chains take the
# other columns from west to east.
set apb_units {}
if {[dict exists $units "pclk rise"]} {
  set apb_units [dict get $units "pclk rise"]
}
set apb_count 0
foreach unit $apb_units {
  incr apb_count [llength [lindex $unit 2]]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

set core_units {}
foreach group {"clk fall" "clk rise"} {
  if {[dict exists $units $group]} {
    foreach unit [dict get $units $group] {
      lappend core_units [concat $unit [list [lindex $group 1]]]
    }
  }
}

set apb_chain  [expr {$chain_count - 1}]
set apb_column -1
if {$apb_count > 0} {
  set apb_x [lindex [lsort -integer [lmap unit $apb_units {lindex $unit 0}]] [expr {[llength $apb_units] / 2}]]
  set ahead 0
  foreach unit $core_units {
    if {[lindex $unit 0] < $apb_x} {
      incr ahead [llength [lindex $unit 2]]
    }
  }
  set ahead [expr {$ahead + $apb_count / 2}]
  set apb_column [expr {min($chain_count - 1, $ahead * $chain_count / $flop_count)}]
}

set column_chains {}
set targets {}
set chain 0
for {set column 0} {$column < $chain_count} {incr column} {
  if {$column == $apb_column} {
    lappend column_chains $apb_chain
    lappend targets [expr {[lindex $lengths $apb_chain] - $apb_count}]
  } else {
    lappend column_chains $chain
    lappend targets [lindex $lengths $chain]
    incr chain
  }
}

# Columns are cut west to east at the target counts. A pair that would
# overrun a column is held for the next one, and the following single flop
# takes its place.
set columns {}
set column  {}
set need    [lindex $targets 0]
set held    {}
foreach unit [lsort -integer -index 0 $core_units] {
  set size [llength [lindex $unit 2]]
  set last_column [expr {[llength $columns] == $chain_count - 1}]
  if {$size > $need && !$last_column} {
    lappend held $unit
    continue
  }
  lappend column $unit
  incr need -$size
  if {$need <= 0 && !$last_column} {
    lappend columns $column
    set column {}
    set need [lindex $targets [llength $columns]]
    foreach unit $held {
      lappend column $unit
      incr need -[llength [lindex $unit 2]]
    }
    set held {}
  }
}
lappend columns [concat $column $held]

# =============================================================================
# Stitching
# =============================================================================

set record {}
set summary {}
set latch_count 0
set total_length 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_pin   [lindex $scan_inputs $chain]
  set out_pin  [lindex $scan_outputs $chain]
  set in_xy    [pin_center $in_pin]
  set out_xy   [pin_center $out_pin]

  # falling-edge flops at the head
  set falling {}
  set rising  {}
  foreach unit [lindex $columns [lsearch -exact $column_chains $chain]] {
    if {[lindex $unit 3] eq "fall"} {
      lappend falling [lrange $unit 0 2]
    } else {
      lappend rising [lrange $unit 0 2]
    }
  }
  set apb_here {}
  set rising_to $out_xy
  if {$chain == $apb_chain && $apb_count > 0} {
    set apb_here $apb_units
    set rising_to [list [expr {round([tcl::mathop::+ {*}[lmap unit $apb_units {lindex $unit 0}]] / double([llength $apb_units]))}] \
                        [expr {round([tcl::mathop::+ {*}[lmap unit $apb_units {lindex $unit 1}]] / double([llength $apb_units]))}]]
  }
  set falling [order_units $falling $in_xy ""]
  set from $in_xy
  if {[llength $falling] > 0} {
    set from [lrange [lindex $falling end] 0 1]
  }
  set rising [order_units $rising $from $rising_to]
  if {[llength $rising] > 0} {
    set from [lrange [lindex $rising end] 0 1]
  }
  set apb_here [order_units $apb_here $from $out_xy]

  # A lockup latch drives the first pclk flop, which must not be a
  # synchronizer's first stage.
  set index 0
  while {$index < [llength $apb_here] && [llength [lindex $apb_here $index 2]] > 1} {
    incr index
  }
  if {$index == [llength $apb_here] && $index > 0} {
    error "scan_stitch: chain $chain has no single pclk flop to lead with"
  }
  if {$index > 0} {
    set apb_here [linsert [lreplace $apb_here $index $index] 0 [lindex $apb_here $index]]
  }

  set registers {}
  foreach unit [concat $falling $rising $apb_here] {
    foreach inst [lindex $unit 2] {
      lappend registers $inst
    }
  }
  if {[llength $registers] != [lindex $lengths $chain]} {
    error "scan_stitch: chain $chain has [llength $registers] flops for [lindex $lengths $chain]"
  }

  # port buffer
  set in_net [$in_pin getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $in_pin connect $in_net
  }
  set buffer [new_inst $port_master "scan_chain${chain}_in_buffer" $in_xy]
  [$buffer findITerm A] connect $in_net
  set link [new_net "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $link
  set path_xy $in_xy
  set chain_length 0

  # The port has half a period from the rising edge, which a falling-edge
  # head would spend entirely. A latch open while clk is low holds the bit
  # for that half period.
  set first [lindex $registers 0]
  lassign [dict get $flops [$first getName]] - first_clock first_edge
  set latches 0
  if {$first_edge eq "fall"} {
    set latch [new_inst [dict get $lockup_master rise] "scan_chain${chain}_head_latch" [center $first]]
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
    set link [new_net "scan_chain${chain}_head"]
    [$latch findITerm Q] connect $link
    lappend record [list $chain [$latch getName] latch_low $first_clock]
    incr latches
  }

  set crossings 0
  set previous ""
  foreach inst $registers {
    lassign [dict get $flops [$inst getName]] - clock edge
    if {$previous ne ""} {
      lassign [dict get $flops [$previous getName]] - previous_clock previous_edge
      if {$clock ne $previous_clock} {
        set latch [new_inst [dict get $lockup_master $previous_edge] \
                     "scan_chain${chain}_lockup_latch$crossings" [center $previous]]
        [$latch findITerm D] connect $link
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set link [new_net "scan_chain${chain}_lockup$crossings"]
        [$latch findITerm Q] connect $link
        set kind [expr {$previous_edge eq "rise" ? "latch_low" : "latch_high"}]
        lappend record [list $chain [$latch getName] $kind $previous_clock]
        incr crossings
        incr latches
      }
    }
    [$inst findITerm SI] connect $link
    set link [output_net $inst QN]
    lappend record [list $chain [$inst getName] "flop_$edge" $clock]
    set here [center $inst]
    set chain_length [expr {$chain_length + [distance $path_xy $here]}]
    set path_xy $here
    set previous $inst
  }

  # scan_out held low outside test mode, replacing the tie
  set out_net [$out_pin getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$chain\]"]
    $out_pin connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set gate [new_inst $gate_master "scan_chain${chain}_out_gate" [center $previous]]
  [$gate findITerm A] connect $test_mode_net
  [$gate findITerm B] connect $link
  set link [new_net "scan_chain${chain}_out"]
  [$gate findITerm Y] connect $link
  set buffer [new_inst $port_master "scan_chain${chain}_out_buffer" $out_xy]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $out_net
  lappend record [list $chain [$gate getName] gate_and test_mode]

  set chain_length [expr {($chain_length + [distance $path_xy $out_xy]) / double($dbu)}]
  set total_length [expr {$total_length + $chain_length}]
  incr latch_count $latches
  lappend summary [list $chain [llength $registers] [llength $falling] \
                     [expr {[llength $registers] - [llength $falling] - $apb_count * ($chain == $apb_chain)}] \
                     [expr {$chain == $apb_chain ? $apb_count : 0}] $latches $crossings $chain_length]
}

# =============================================================================
# Record and summary
# =============================================================================

set record_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $record_file w]
puts $channel "# chain element kind clock, scan_in to scan_out"
foreach line $record {
  puts $channel [join $line " "]
}
close $channel

puts "scan_stitch: chain  flops   fall   rise   pclk  latches  crossings  path_um"
foreach row $summary {
  puts [format "scan_stitch: %5d %6d %6d %6d %6d %8d %10d %8.1f" {*}$row]
}
set chain_lengths [lmap row $summary {lindex $row 1}]
puts [format "scan_stitch: lengths %d to %d flops, %d latches, %.1f um of chain path" \
        [tcl::mathfunc::min {*}$chain_lengths] [tcl::mathfunc::max {*}$chain_lengths] \
        $latch_count $total_length]
puts "scan_stitch: order written to $record_file"

# =============================================================================
# Scan enable tree
# =============================================================================

source $::env(SCAN_ENABLE_TCL)

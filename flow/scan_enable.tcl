# =============================================================================
# scan_enable.tcl: scan_en buffer tree by floorplan region
# =============================================================================
# Sourced by scan_stitch.tcl once the chains are stitched. Global placement
# has left a fanout tree of repair buffers on scan_en by then. It is taken
# out, and every enable pin is driven from a tree of four levels: a root at
# the pin, a buffer for each region, branches and leaves.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_pins      32
set branch_fanout  16
set root_master    BUFx12f_ASAP7_75t_R
set region_master  BUFx12f_ASAP7_75t_R
set branch_master  BUFx8_ASAP7_75t_R
set leaf_master    BUFx4_ASAP7_75t_R
set latch_master   DLLx3_ASAP7_75t_R

set ::enable_block $block
set ::enable_cells {}
set ::enable_nets  {}

# =============================================================================
# Procedures
# =============================================================================

proc enable_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_enable: no master $master_name"
  }
  set inst [odb::dbInst_create $::enable_block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::enable_cells $inst
  return $inst
}

proc enable_net {name} {
  set net [odb::dbNet_create $::enable_block $name]
  if {$net eq "NULL"} {
    error "scan_enable: cannot create net $name"
  }
  lappend ::enable_nets $net
  return $net
}

# Items are {x y payload}. Groups of at most size items, by halving at the
# median along the longer side, so that every group is compact and holds
# between half the size and the size.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc centroid {items} {
  set count [llength $items]
  return [list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count))}] \
               [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]]
}

# A buffer at the centroid of the input pins that it drives.
proc enable_stage {master name items} {
  lassign [centroid $items] x y
  set inst [enable_inst $master $name $x $y]
  set net  [enable_net "${name}_out"]
  [$inst findITerm Y] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# =============================================================================
# Enable pins
# =============================================================================

set port [$block findBTerm scan_en]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  error "scan_enable: port scan_en drives no net"
}
set clock_net [[$block findBTerm clk] getNet]

# The old tree is every buffer and inverter that the port reaches. Its loads
# must all see scan_en without inversion, since the new tree has none.
set old_cells {}
set old_nets  {}
set sinks     {}
set frontier  [list [list $port_net 0]]
while {[llength $frontier] > 0} {
  set following {}
  foreach entry $frontier {
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend old_cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend old_nets $output
          lappend following [list $output [expr {($parity + [regexp {^(CK)?INV} $master]) % 2}]]
        }
        continue
      }
      if {$parity} {
        error "scan_enable: [$inst getName]/[[$iterm getMTerm] getName] ($master) takes scan_en inverted"
      }
      if {![regexp {^(SDF[HL]|ICG)} $master] || [[$iterm getMTerm] getName] ne "SE"} {
        error "scan_enable: scan_en drives [$inst getName]/[[$iterm getMTerm] getName] ($master)"
      }
      lappend sinks $iterm
    }
  }
  set frontier $following
}
puts "scan_enable: [llength $sinks] enable pins, old tree of [llength $old_cells] cells removed"

# Each pin goes to the clock edge that samples it. A falling-edge flop
# samples at mid-period, where a change at the port's latest time of half a
# period has no time left, so those pins are fed through a latch open while
# clk is low, which stands in for the region's branch buffer. They then take
# a change at the falling edge after the rising edge at which the other
# flops take it.
set core       [$block getCoreArea]
set middle     [expr {([$core xMin] + [$core xMax]) / 2}]
set band_left  [$core xMin]
set band_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set band_left [expr {max($band_left, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set band_right [expr {min($band_right, [$box xMin])}]
  }
}

set groups [dict create]
foreach iterm $sinks {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock parity
  set falling [expr {[string match SDFL* $master] != $parity}]
  if {$falling && $clock ne "clk"} {
    error "scan_enable: [$inst getName] samples on a falling edge of $clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $band_left} {
    set region west
  } elseif {$x > $band_right} {
    set region east
  } else {
    set region center
  }
  dict lappend groups "[expr {$falling ? "fall" : "rise"}] $region" [list $x $y $iterm]
}

# =============================================================================
# Tree
# =============================================================================

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  odb::dbNet_destroy $net
}

# root in the core just above the south-edge pin
set pin_box [$port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + round(1.0 * $dbu)}]
set root   [enable_inst $root_master scan_enable_root $root_x $root_y]
[$root findITerm A] connect $port_net
set trunk [enable_net scan_enable_trunk]
[$root findITerm Y] connect $trunk

# With SCAN_ENABLE_REGION_ROOTS the west and east regions get roots of their
# own beside it. One trunk to all three regions can leave the far region
# buffers and latches an input slew above the limit at SS, and a second
# buffer stage on the way would cost the enable its delay budget.
set trunks [dict create west $trunk center $trunk east $trunk]
if {$::env(SCAN_ENABLE_REGION_ROOTS)} {
  set root_width [[[ord::get_db] findMaster $root_master] getWidth]
  foreach {region offset} [list west [expr {-$root_width}] east $root_width] {
    set side_root [enable_inst $root_master scan_enable_root_$region [expr {$root_x + $offset}] $root_y]
    [$side_root findITerm A] connect $port_net
    set side_trunk [enable_net scan_enable_trunk_$region]
    [$side_root findITerm Y] connect $side_trunk
    dict set trunks $region $side_trunk
  }
}

set summary {}
foreach group [lsort [dict keys $groups]] {
  lassign $group edge region
  set name scan_enable_${edge}_$region
  set leaves {}
  foreach items [split_groups [dict get $groups $group] $leaf_pins] {
    lappend leaves [enable_stage $leaf_master ${name}_leaf[llength $leaves] $items]
  }
  set branches {}
  foreach items [split_groups $leaves $branch_fanout] {
    lappend branches [enable_stage $branch_master ${name}_branch[llength $branches] $items]
  }
  if {$edge eq "rise"} {
    lassign [enable_stage $region_master $name $branches] - - input
    $input connect [dict get $trunks $region]
  } else {
    lassign [centroid $branches] x y
    set latch [enable_inst $latch_master ${name}_latch $x $y]
    [$latch findITerm D] connect [dict get $trunks $region]
    [$latch findITerm CLK] connect $clock_net
    set net [enable_net ${name}_latch_out]
    [$latch findITerm Q] connect $net
    foreach item $branches {
      [lindex $item 2] connect $net
    }
  }
  lappend summary [list $edge $region [llength [dict get $groups $group]] [llength $branches] [llength $leaves]]
}

# Repair must not rebuild the tree, and only legalisation moves its cells.
foreach inst $::enable_cells {
  $inst setDoNotTouch 1
}
foreach net [concat [list $port_net] $::enable_nets] {
  $net setDoNotTouch 1
}

puts "scan_enable: edge   region  pins  branches  leaves"
foreach row $summary {
  puts [format "scan_enable: %-5s %-7s %5d %9d %7d" {*}$row]
}
puts "scan_enable: [llength $::enable_cells] cells, leaves of at most $leaf_pins pins, branches of at most $branch_fanout leaves"

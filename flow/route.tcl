# =============================================================================
# route.tcl: overflow by region and timing on global-route parasitics
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Regions of the floorplan
# =============================================================================

# Bank boxes in um, split into the west and east sides and the two rows. The
# flow sources this file inside a proc, so the bounds are made global.
global banks west_left west_right east_left east_right low_top high_bottom
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west_left  1e9
set west_right 0
set east_left  1e9
set east_right 0
set low_top    0
set high_bottom 1e9
foreach bank $banks {
  lassign $bank x0 y0 x1 y1
  if {$x1 <= $middle} {
    set west_left  [expr {min($west_left, $x0)}]
    set west_right [expr {max($west_right, $x1)}]
  } else {
    set east_left  [expr {min($east_left, $x0)}]
    set east_right [expr {max($east_right, $x1)}]
  }
  if {$y0 < [expr {[$die yMax] / 2.0 / $dbu}]} {
    set low_top [expr {max($low_top, $y1)}]
  } else {
    set high_bottom [expr {min($high_bottom, $y0)}]
  }
}

proc region_of {x y} {
  global banks west_left west_right east_left east_right low_top high_bottom
  foreach bank $banks {
    lassign $bank x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return over_sram
    }
  }
  set in_side [expr {($x >= $west_left && $x <= $west_right) || ($x >= $east_left && $x <= $east_right)}]
  if {$x < $west_left || $x > $east_right} {
    return edge_strips
  } elseif {!$in_side} {
    return center_band
  } elseif {$y > $low_top && $y < $high_bottom} {
    return row_channel
  }
  return sram_channels
}

# =============================================================================
# Overflow by region and layer
# =============================================================================

# The report holds one entry for each gcell over its adjusted capacity. The
# router writes it only when overflow is left after its last iteration, and
# the stage removes any older copy first, so a missing report means none.
set counts {}
if {[file exists $::global_route_congestion_report]} {
  set file [open $::global_route_congestion_report]
  set direction ""
  foreach line [split [read $file] \n] {
    if {[regexp {violation type: (\S+)} $line -> direction]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer]} {
      set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      dict incr counts "$region $direction"
      puts [format "route: overflow gcell (%.1f, %.1f) %s %s" $x0 $y0 $direction $region]
    }
  }
  close $file
} else {
  puts "route: no congestion report, so no overflow is left"
}
foreach region {sram_channels row_channel center_band edge_strips over_sram} {
  foreach direction {Horizontal Vertical} {
    set count 0
    if {[dict exists $counts "$region $direction"]} {
      set count [dict get $counts "$region $direction"]
    }
    puts [format "route: overflow %-14s %-10s %d gcells" $region $direction $count]
  }
}

# =============================================================================
# Timing
# =============================================================================

# The flow loads both corners in one session, so each is read on its own.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts [format "route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
          [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
          [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 20 -slack_max 0
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_design_area

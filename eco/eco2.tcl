# =============================================================================
# eco2.tcl: saturation status and spare cells on release 2.1
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# =============================================================================
# Procedures
# =============================================================================

# master, place, orientation and the net of each pin of every cell
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] $pins]
  }
  return $state
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A kept net is released for the connection and kept again after it.
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    dict set ::touched [$old getName] 1
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::touched [$net getName] 1
}

proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# fill cells of each row as {x0 x1 name}, sorted on x
proc read_fill {block} {
  set ::fill_rows {}
  set ::row_of_y {}
  set ::fill_removed {}
  set ::fill_added {}
  set ::fill_count 0
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::row_of_y [$box yMin] $index
    lappend ::fill_rows [list [$box yMin] [$row getOrient] {}]
    incr index
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend cells [dict get $::row_of_y [$box yMin]] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  dict for {row list} $cells {
    lset ::fill_rows $row 2 [lsort -integer -index 0 $list]
  }
  set ::fill_masters {}
  foreach name $::env(FILL_CELLS) {
    if {[string match *_R $name]} {
      set master [[ord::get_db] findMaster $name]
      lappend ::fill_masters [list [$master getWidth] $master]
    }
  }
  set ::fill_masters [lsort -integer -decreasing -index 0 $::fill_masters]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # A cell may stand inside a placement region or outside it, not across
  # its edge.
  set ::region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend ::region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc across_region {x0 y0 x1 y1} {
  foreach box $::region_boxes {
    lassign $box bx0 by0 bx1 by1
    set overlaps [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
    set inside   [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# abutting fill cells of a row as {x0 x1} runs
proc fill_runs {cells} {
  set runs {}
  foreach cell $cells {
    lassign $cell x0 x1
    if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  return $runs
}

# The cell goes onto the run of fill nearest the point that can take it.
# Only the fill under it is removed, and the rest of each removed fill cell
# is filled again, so no other cell moves.
proc place_in_fill {block inst x y} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best {}
  set rows [lsort -real -index 1 [lmap row [dict values $::row_of_y] {
    list $row [expr {abs([lindex $::fill_rows $row 0] + $height / 2.0 - $y)}]
  }]]
  foreach entry $rows {
    lassign $entry row row_distance
    if {[llength $best] > 0 && $row_distance >= [lindex $best 0]} {
      break
    }
    foreach run [fill_runs [lindex $::fill_rows $row 2]] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max(round($x - $width / 2.0), $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
      set bottom [lindex $::fill_rows $row 0]
      if {[across_region $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} {
        continue
      }
      set cost [expr {$row_distance + abs($left + $width / 2.0 - $x)}]
      if {[llength $best] == 0 || $cost < [lindex $best 0]} {
        set best [list $cost $row $left]
      }
    }
  }
  if {[llength $best] == 0} {
    error "eco2: no fill left for [$inst getName]"
  }
  lassign $best cost row left
  lassign [lindex $::fill_rows $row] bottom orient

  set kept {}
  set gaps {}
  foreach cell [lindex $::fill_rows $row 2] {
    lassign $cell x0 x1 name
    if {$x1 <= $left || $x0 >= $left + $width} {
      lappend kept $cell
      continue
    }
    odb::dbInst_destroy [$block findInst $name]
    if {[string match eco2_fill_* $name]} {
      set ::fill_added [lsearch -all -inline -not -exact $::fill_added $name]
    } else {
      lappend ::fill_removed [list $name [$inst getName]]
    }
    if {$x0 < $left} {
      lappend gaps [list $x0 $left]
    }
    if {$x1 > $left + $width} {
      lappend gaps [list [expr {$left + $width}] $x1]
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED

  foreach gap $gaps {
    lassign $gap from to
    while {$from < $to} {
      foreach candidate $::fill_masters {
        lassign $candidate size fill
        if {$size <= $to - $from} {
          break
        }
      }
      set name "eco2_fill_[incr ::fill_count]"
      set cell [odb::dbInst_create $block $fill $name]
      $cell setOrient $orient
      $cell setLocation $from $bottom
      $cell setPlacementStatus PLACED
      lappend kept [list $from [expr {$from + $size}] $name]
      lappend ::fill_added $name
      incr from $size
    }
  }
  lset ::fill_rows $row 2 [lsort -integer -index 0 $kept]
}

# mean place of the placed cells on a cell's nets, itself left out
proc pin_centroid {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [inst_center $cell] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco2: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ---------------------------------------------------------------------------
# Clock and scan enable
# ---------------------------------------------------------------------------

# leaf nets of the branch that clocks a reference flop
proc branch_leaves {block reference} {
  set net [[[$block findInst $reference] findITerm CLK] getNet]
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    error "eco2: $reference hangs on [$net getName], not on a leaf"
  }
  set leaves {}
  foreach candidate [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$candidate getName] -> other] && $other eq $root} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

# the net whose driver is nearest a point, with fewer loads than a limit
proc nearest_net {nets point limit} {
  set best NULL
  foreach net $nets {
    if {$limit > 0 && [load_count $net] >= $limit} {
      continue
    }
    set gap [distance [inst_center [driver_of $net]] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco2: no net with room near $point"
  }
  return $best
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc read_chains {path} {
  set chains {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # names keep their escaped brackets, as the database has them
    if {![regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> chain name kind clock]} {
      error "eco2: $path: unreadable line '$line'"
    }
    dict lappend chains $chain [list $name $kind $clock]
  }
  close $channel
  return $chains
}

proc flop_count {elements} {
  set count 0
  foreach element $elements {
    if {[string match flop_* [lindex $element 1]]} {
      incr count
    }
  }
  return $count
}

# The cheapest place for a flop between two rising-edge flops of its clock,
# as {cost index}: the flop goes in after element index.
proc best_insertion {block elements name clock} {
  set point [inst_center [$block findInst $name]]
  set best {}
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] first first_kind first_clock
    lassign [lindex $elements [expr {$index + 1}]] second second_kind second_clock
    if {$first_kind ne "flop_rise" || $second_kind ne "flop_rise" \
          || $first_clock ne $clock || $second_clock ne $clock} {
      continue
    }
    # a synchronizer's first stage feeds its own second stage only
    if {[string match *_sync.stage1_reg* $first]} {
      continue
    }
    set a [dict get $::centers $first]
    set b [dict get $::centers $second]
    set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# A flop joins a chain after element index: it takes the scan input of the
# next element, which is then fed from the flop's output.
proc insert_flop {block chain index name clock} {
  set elements [dict get $::chains $chain]
  set next [$block findInst [lindex $elements [expr {$index + 1}] 0]]
  set inst [$block findInst $name]
  set feed [[$next findITerm SI] getNet]
  connect_pin [$inst findITerm SI] $feed
  connect_pin [$next findITerm SI] [[$inst findITerm QN] getNet]
  dict set ::chains $chain [linsert $elements [expr {$index + 1}] [list $name flop_rise $clock]]
  dict set ::centers $name [inst_center $inst]
  puts "eco2: scan chain $chain takes $name after [lindex $elements $index 0]"
}

# A flop leaves a chain: what it fed of the next element's scan input,
# hold buffers included, is fed from the flop's own scan input instead, so
# that the buffers stay in the path.
proc remove_flop {block chain index} {
  set elements [dict get $::chains $chain]
  lassign [lindex $elements $index] name kind clock
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  set tail [[$block findInst [lindex $elements [expr {$index + 1}] 0]] findITerm SI]
  while {[$tail getNet] ne $output} {
    set driver [driver_of [$tail getNet]]
    if {$driver eq "NULL" || [load_count [$tail getNet]] != 1
          || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "eco2: the scan input after $name is not fed from it through buffers alone"
    }
    set tail [$driver findITerm A]
  }
  connect_pin $tail [[$inst findITerm SI] getNet]
  [$inst findITerm SI] disconnect
  dict set ::chains $chain [lreplace $elements $index $index]
  return [list $name $clock]
}

# =============================================================================
# Start state
# =============================================================================

set before [snapshot $block]
set start_count [dict size $before]
set ::touched {}
read_fill $block
puts "eco2: start database [dict size $before] cells, [llength [$block getNets]] nets"

# =============================================================================
# The change
# =============================================================================

# Nets of the start database that the change reads, each with its driver.
# The names are those of release 2.1's final netlist, and each is checked
# before any edit.
set start_nets {
  _060826_  _131163_                               "prediction above the 16-bit range"
  _060830_  _131167_                               "prediction not below the 16-bit range"
  _041668_  _112976_                               "scale_valid"
  net4144   rebuffer4144                           "scale_valid inverted"
  _018091_  {u_predictor.out_valid$_SDFF_PP0_}     "out_valid inverted"
  _017781_  {u_predictor.bin_entry\[0\]$_DFFE_PP_} "bin_entry bit 0 inverted"
  _017782_  {u_predictor.bin_entry\[1\]$_DFFE_PP_} "bin_entry bit 1 inverted"
  _018258_  {u_apb.apply_reg$_SDFF_PP0_}           "apply inverted"
  _018268_  {u_apb.clear_overrun_reg$_SDFF_PP0_}   "clear_overrun inverted"
  _018053_  {u_apb.entry_changed_reg\[0\]$_SDFF_PP0_} "entry_changed bit 0 inverted"
  _018054_  {u_apb.entry_changed_reg\[1\]$_SDFF_PP0_} "entry_changed bit 1 inverted"
  _018055_  {u_apb.entry_changed_reg\[2\]$_SDFF_PP0_} "entry_changed bit 2 inverted"
  _018056_  {u_apb.entry_changed_reg\[3\]$_SDFF_PP0_} "entry_changed bit 3 inverted"
  net5683   rebuffer5683                           "core rst_n after the test-mode bypass"
  _035599_  _106979_                               "status_load"
  _035600_  _106980_                               "status_load inverted"
  _035638_  _107018_                               "status_capture"
  _035640_  _107020_                               "core_up without status_capture"
  _018066_  {u_apb.apb_ready_reg$_DFF_P_}          "apb_ready inverted"
  _052908_  _123695_                               "presetn after the test-mode bypass"
  _052939_  _123726_                               "read data bit 8"
  _053197_  _123984_                               "read data bit 9"
  _052946_  _123733_                               "read data bit 10"
  _052953_  _123740_                               "read data bit 11"
}
foreach {name driver meaning} $start_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [driver_of $net] eq "NULL" || [[driver_of $net] getName] ne $driver} {
    error "eco2: net $name ($meaning) is not driven by $driver in the start database"
  }
}

# APB inputs after their port buffers
foreach port {apb_psel apb_penable apb_paddr[2] apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6]
              apb_paddr[7] apb_paddr[8] apb_paddr[9] apb_paddr[10] apb_paddr[11]} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco2: port $port has [llength $loads] loads, not one buffer"
  }
  set buffered($port) [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set buffered($port) [$buffered($port) getName]
}

# Cells of the change: name, cell, anchor (a start cell to place it near, or
# "-" for the mean place of its neighbours) and pin connections.
set change {}

# predictor: clamp select registered beside out_value
lappend change \
  [list eco2_over_n_cell        INVx1_ASAP7_75t_R   - {A _060826_ Y eco2_over_n}] \
  [list eco2_saturated_cell     NAND2x1_ASAP7_75t_R - {A eco2_over_n B _060830_ Y eco2_saturated}] \
  [list {u_predictor.out_saturated$_DFFE_PP_} SDFHx1_ASAP7_75t_R {u_predictor.out_value\[15\]$_DFFE_PP_} \
     {QN eco2_out_saturated_n D eco2_out_saturated_next}] \
  [list eco2_out_saturated_cell INVx1_ASAP7_75t_R   - {A eco2_out_saturated_n Y eco2_out_saturated}] \
  [list eco2_out_saturated_mux_cell AO22x1_ASAP7_75t_R - \
     {A1 _041668_ A2 eco2_saturated B1 net4144 B2 eco2_out_saturated Y eco2_out_saturated_next}]

# clamped prediction and its entry
lappend change \
  [list eco2_clamped_cell  NOR2x1_ASAP7_75t_R - {A _018091_ B eco2_out_saturated_n Y eco2_clamped}] \
  [list eco2_entry0_cell   INVx1_ASAP7_75t_R  - {A _017781_ Y eco2_entry0}] \
  [list eco2_entry1_cell   INVx1_ASAP7_75t_R  - {A _017782_ Y eco2_entry1}]

# sticky flags on the free clock, status hold bits and the APB copy
set entry_nets {
  0 {_017782_ _017781_}
  1 {_017782_ eco2_entry0}
  2 {eco2_entry1 _017781_}
  3 {eco2_entry1 eco2_entry0}
}
set changed_nets {_018053_ _018054_ _018055_ _018056_}
set read_nets    {_052939_ _053197_ _052946_ _052953_}
foreach {entry select} $entry_nets {
  set bit [expr {$entry + 5}]
  set sticky "u_apb.saturated_reg\\\[$entry\\\]\$_SDFFE_PP0P_"
  set hold   "u_apb.status_hold_reg\\\[$bit\\\]\$_DFFE_PP_"
  set status "u_apb.status_saturated_reg\\\[$entry\\\]\$_SDFFE_PP0P_"
  set read   "u_apb.apb_rdata_reg\\\[[expr {$entry + 8}]\\\]\$_SDFFE_PP0P_"
  lappend change \
    [list eco2_set${entry}_cell    AND3x1_ASAP7_75t_R  - \
       [list A eco2_clamped B [lindex $select 0] C [lindex $select 1] Y eco2_set$entry]] \
    [list eco2_keep${entry}_cell   AO21x1_ASAP7_75t_R  - \
       [list A1 _018268_ A2 [lindex $changed_nets $entry] B _018258_ Y eco2_keep$entry]] \
    [list $sticky SDFHx1_ASAP7_75t_R {u_apb.status_hold_reg\[1\]$_DFFE_PP_} \
       [list QN eco2_sticky${entry}_n D eco2_sticky${entry}_next]] \
    [list eco2_sticky${entry}_cell INVx1_ASAP7_75t_R   - [list A eco2_sticky${entry}_n Y eco2_sticky$entry]] \
    [list eco2_sticky${entry}_next_cell OA211x2_ASAP7_75t_R - \
       [list A1 eco2_set$entry A2 eco2_sticky$entry B net5683 C eco2_keep$entry Y eco2_sticky${entry}_next]] \
    [list $hold SDFHx1_ASAP7_75t_R {u_apb.status_hold_reg\[1\]$_DFFE_PP_} \
       [list QN eco2_hold${entry}_n D eco2_hold${entry}_next]] \
    [list eco2_hold${entry}_cell   INVx1_ASAP7_75t_R   - [list A eco2_hold${entry}_n Y eco2_hold$entry]] \
    [list eco2_hold${entry}_mux_cell AO22x1_ASAP7_75t_R - \
       [list A1 _035599_ A2 eco2_sticky$entry B1 _035600_ B2 eco2_hold$entry Y eco2_hold${entry}_next]] \
    [list $status SDFHx1_ASAP7_75t_R {u_apb.status_overrun_reg\[0\]$_SDFFE_PP0P_} \
       [list QN eco2_status${entry}_n D eco2_status${entry}_next]] \
    [list eco2_status${entry}_cell INVx1_ASAP7_75t_R   - [list A eco2_status${entry}_n Y eco2_status$entry]] \
    [list eco2_status${entry}_mux_cell AO22x1_ASAP7_75t_R - \
       [list A1 eco2_hold$entry A2 _035638_ B1 eco2_status$entry B2 _035640_ Y eco2_status${entry}_next]]
}

# STATUS read strobe: select, setup phase and APB reset
lappend change \
  [list eco2_address_low_cell  OR5x1_ASAP7_75t_R  - \
     [list A $buffered(apb_paddr\[2\]) B $buffered(apb_paddr\[4\]) C $buffered(apb_paddr\[5\]) \
           D $buffered(apb_paddr\[6\]) E $buffered(apb_paddr\[7\]) Y eco2_address_low]] \
  [list eco2_address_high_cell OR4x1_ASAP7_75t_R  - \
     [list A $buffered(apb_paddr\[8\]) B $buffered(apb_paddr\[9\]) C $buffered(apb_paddr\[10\]) \
           D $buffered(apb_paddr\[11\]) Y eco2_address_high]] \
  [list eco2_address_clear_cell NOR2x1_ASAP7_75t_R - {A eco2_address_low B eco2_address_high Y eco2_address_clear}] \
  [list eco2_ready_cell        INVx1_ASAP7_75t_R  - {A _018066_ Y eco2_ready}] \
  [list eco2_not_complete_cell NAND2x1_ASAP7_75t_R - [list A $buffered(apb_penable) B eco2_ready Y eco2_not_complete]] \
  [list eco2_status_read_cell  AND5x1_ASAP7_75t_R - \
     [list A eco2_address_clear B $buffered(apb_paddr\[3\]) C $buffered(apb_psel) D eco2_not_complete \
           E _052908_ Y eco2_status_read]]

# read data bits 11:8 take SATURATED on a STATUS read
foreach entry {0 1 2 3} {
  lappend change [list eco2_read${entry}_cell AO21x1_ASAP7_75t_R - \
    [list A1 eco2_status$entry A2 eco2_status_read B [lindex $read_nets $entry] Y eco2_read$entry]]
}
set rewired {}
foreach entry {0 1 2 3} {
  lappend rewired [list "u_apb.apb_rdata_reg\\\[[expr {$entry + 8}]\\\]\$_SDFFE_PP0P_" D eco2_read$entry]
}

# cells, then connections, then places in order
foreach cell $change {
  lassign $cell name master_name anchor pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco2: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    connect_pin [$inst findITerm $pin] [net_named $block $net_name]
  }
}
foreach entry $rewired {
  lassign $entry name pin net_name
  connect_pin [[$block findInst $name] findITerm $pin] [net_named $block $net_name]
}
set new_flops {}
foreach cell $change {
  lassign $cell name master_name anchor pins
  set inst [$block findInst $name]
  if {$anchor ne "-"} {
    lassign [inst_center [$block findInst $anchor]] x y
  } else {
    lassign [pin_centroid $inst] x y
  }
  place_in_fill $block $inst $x $y
  if {[string match SDF* $master_name]} {
    lappend new_flops [list $name $anchor]
  }
}
puts "eco2: [llength $change] cells of the change placed, [llength $new_flops] of them flops"

# =============================================================================
# Clock and scan enable pins of the new flops
# =============================================================================

# Each flop hangs on the nearest leaf of the branch that clocks its anchor,
# and takes scan_en from the nearest rising-edge leaf with room.
set enable_leaves {}
foreach net [$block getNets] {
  if {[regexp {^scan_enable_rise_[a-z]+_leaf\d+_out$} [$net getName]]} {
    lappend enable_leaves $net
  }
}
set enable_limit $::env(SCAN_ENABLE_MAX_FANOUT)
set flop_clocks {}
foreach flop $new_flops {
  lassign $flop name anchor
  set inst  [$block findInst $name]
  set point [inst_center $inst]
  set leaf  [nearest_net [branch_leaves $block $anchor] $point 0]
  connect_pin [$inst findITerm CLK] $leaf
  set enable [nearest_net $enable_leaves $point $enable_limit]
  connect_pin [$inst findITerm SE] $enable
  set clock [expr {[string match *_pclk [$leaf getName]] ? "pclk" : "clk"}]
  dict set flop_clocks $name $clock
  puts [format "eco2: %s on %s (%s), scan_en from %s (%d pins)" $name [$leaf getName] $clock \
          [$enable getName] [load_count $enable]]
}

# =============================================================================
# Scan chains
# =============================================================================

# The chains must still differ by at most one flop. Each chain was stitched
# over a strip of the core, so the strips are taken from west to east. A new
# clk flop joins the chain where it adds the least wire, and the new pclk
# flops join the pclk flops of the last chain, behind its lockup latch. The
# chains are then balanced along the strips: each chain that is too long
# gives rising-edge clk flops at its border to its neighbour, which passes
# its own surplus on, so that every move is short.
set ::chains [read_chains $::env(ECO2_START_CHAINS)]
set ::centers {}
dict for {chain elements} $::chains {
  foreach element $elements {
    dict set ::centers [lindex $element 0] [inst_center [$block findInst [lindex $element 0]]]
  }
}
set chain_ids [lsort -integer [dict keys $::chains]]
set pclk_chain [lindex $chain_ids end]

foreach flop $new_flops {
  set name  [lindex $flop 0]
  set clock [dict get $flop_clocks $name]
  set best {}
  foreach chain [expr {$clock eq "pclk" ? $pclk_chain : $chain_ids}] {
    set insertion [best_insertion $block [dict get $::chains $chain] $name $clock]
    if {[llength $insertion] > 0 && ([llength $best] == 0 || [lindex $insertion 0] < [lindex $best 0])} {
      set best [list [lindex $insertion 0] $chain [lindex $insertion 1]]
    }
  }
  if {[llength $best] == 0} {
    error "eco2: no chain can take $name"
  }
  insert_flop $block [lindex $best 1] [lindex $best 2] $name $clock
}

# strips from west to east, by the chains' mean x
set order [lmap entry [lsort -real -index 1 [lmap chain $chain_ids {
  set xs [lmap element [dict get $::chains $chain] {lindex [dict get $::centers [lindex $element 0]] 0}]
  list $chain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}]] {lindex $entry 0}]

# lengths to reach: the longest chains take the extra flops
set total 0
set counts {}
foreach chain $chain_ids {
  dict set counts $chain [flop_count [dict get $::chains $chain]]
  incr total [dict get $counts $chain]
}
set base  [expr {$total / [llength $chain_ids]}]
set extra [expr {$total % [llength $chain_ids]}]
set target {}
set rank 0
foreach {chain count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
  dict set target $chain [expr {$base + ($rank < $extra ? 1 : 0)}]
  incr rank
}

# Whether a flop can leave its chain: a rising-edge clk flop between two
# others, none of them a synchronizer stage that must stay paired.
proc movable {elements index} {
  if {$index < 1 || $index >= [llength $elements] - 1} {
    return 0
  }
  lassign [lindex $elements [expr {$index - 1}]] previous previous_kind previous_clock
  lassign [lindex $elements $index] name kind clock
  lassign [lindex $elements [expr {$index + 1}]] next next_kind next_clock
  return [expr {$kind eq "flop_rise" && $clock eq "clk" && $previous_kind eq "flop_rise" \
                  && $next_kind eq "flop_rise" && $next_clock eq "clk" \
                  && ![string match *_sync.stage* $name] && ![string match *_sync.stage1_reg* $previous]}]
}

# places between two rising-edge clk flops of a chain, by 10 um square
proc insertion_grid {elements} {
  set grid {}
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] first first_kind first_clock
    lassign [lindex $elements [expr {$index + 1}]] second second_kind second_clock
    if {$first_kind ne "flop_rise" || $second_kind ne "flop_rise" || $first_clock ne "clk" \
          || $second_clock ne "clk" || [string match *_sync.stage1_reg* $first]} {
      continue
    }
    lassign [dict get $::centers $first] x y
    dict lappend grid "[expr {$x / 10000}],[expr {$y / 10000}]" $index
  }
  return $grid
}

# the cheapest place within 20 um of a point, as {cost index}
proc insertion_near {elements grid point} {
  lassign $point x y
  set best {}
  for {set column [expr {$x / 10000 - 2}]} {$column <= $x / 10000 + 2} {incr column} {
    for {set row [expr {$y / 10000 - 2}]} {$row <= $y / 10000 + 2} {incr row} {
      if {![dict exists $grid "$column,$row"]} {
        continue
      }
      foreach index [dict get $grid "$column,$row"] {
        set a [dict get $::centers [lindex $elements $index 0]]
        set b [dict get $::centers [lindex $elements [expr {$index + 1}] 0]]
        set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
    }
  }
  return $best
}

# the donor's flop with the cheapest move into the receiver, as {cost index}
proc cheapest_move {block donor receiver} {
  set elements [dict get $::chains $donor]
  set xs [lmap element [dict get $::chains $receiver] {lindex [dict get $::centers [lindex $element 0]] 0}]
  set low  [expr {[tcl::mathfunc::min {*}$xs] - 20000}]
  set high [expr {[tcl::mathfunc::max {*}$xs] + 20000}]
  set receiving [dict get $::chains $receiver]
  set grid [insertion_grid $receiving]
  set best {}
  for {set index 1} {$index < [llength $elements] - 1} {incr index} {
    set name [lindex $elements $index 0]
    set point [dict get $::centers $name]
    if {[lindex $point 0] < $low || [lindex $point 0] > $high || ![movable $elements $index]} {
      continue
    }
    set previous [dict get $::centers [lindex $elements [expr {$index - 1}] 0]]
    set next     [dict get $::centers [lindex $elements [expr {$index + 1}] 0]]
    set saved [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}]
    set insertion [insertion_near $receiving $grid $point]
    if {[llength $insertion] == 0} {
      continue
    }
    set cost [expr {[lindex $insertion 0] - $saved}]
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
      set best [list $cost $index [lindex $insertion 1]]
    }
  }
  return $best
}

# surplus carried from each strip to the next, west to east and back
set moves 0
for {set position 0} {$position < [llength $order] - 1} {incr position} {
  set carried 0
  foreach chain [lrange $order 0 $position] {
    incr carried [expr {[flop_count [dict get $::chains $chain]] - [dict get $target $chain]}]
  }
  set west_chain [lindex $order $position]
  set east_chain [lindex $order [expr {$position + 1}]]
  lassign [expr {$carried > 0 ? [list $west_chain $east_chain] : [list $east_chain $west_chain]}] donor receiver
  for {set count 0} {$count < abs($carried)} {incr count} {
    set move [cheapest_move $block $donor $receiver]
    if {[llength $move] == 0} {
      error "eco2: no flop of chain $donor can move to chain $receiver"
    }
    lassign $move cost index insertion
    lassign [remove_flop $block $donor $index] name clock
    insert_flop $block $receiver $insertion $name clk
    puts [format "eco2: %s moved from chain %d to chain %d, %.1f um more wire" \
            $name $donor $receiver [expr {$cost / 1000.0}]]
    incr moves
  }
}
puts "eco2: $moves flops moved between chains"

set lengths {}
dict for {chain elements} $::chains {
  lappend lengths [flop_count $elements]
}
puts "eco2: chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco2: chain lengths $lengths differ by more than one"
}

set channel [open $results/scan_chains.txt w]
puts $channel "# chain element kind clock, scan_in to scan_out"
dict for {chain elements} $::chains {
  foreach element $elements {
    puts $channel [join [concat $chain $element] " "]
  }
}
close $channel

# =============================================================================
# Spare cells
# =============================================================================

# Groups of spares over the center band, the channels and the strips, for a
# later fix in metal only. Each group has its inputs on its own tie cell and
# its outputs open, and the spare flop's clock, scan input and scan enable
# are tied too, so it hangs on no tree and no chain. ASAP7 has no 2:1
# multiplexer, so an AO22 with one of the inverters serves as one.
set spare_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  mux_0   AO22x1_ASAP7_75t_R
  flop_0  SDFHx1_ASAP7_75t_R
}

set core [$block getCoreArea]
set west {}
set east {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
      lappend west $box
    } else {
      lappend east $box
    }
  }
}

# x and y spans of a set of macro boxes
proc span {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

# points spread evenly over a rectangle, columns by rows
proc grid_points {x0 y0 x1 y1 columns rows} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $columns)}] \
                           [expr {round($y0 + ($y1 - $y0) * ($row + 0.5) / $rows)}]]
    }
  }
  return $points
}

lassign [span $west] west_x0 west_y0 west_x1 west_y1
lassign [span $east] east_x0 east_y0 east_x1 east_y1
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# the horizontal channel lies between the south and the north macro rows
set south_top    [tcl::mathfunc::max {*}[lmap box [concat $west $east] {
  expr {[$box yMax] < $core_middle ? [$box yMax] : 0}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box [concat $west $east] {
  expr {[$box yMin] > $core_middle ? [$box yMin] : $core_y1}}]]

set spare_points {}
foreach point [grid_points $west_x1 $core_y0 $east_x0 $core_y1 4 4] {
  lappend spare_points [list center {*}$point]
}
foreach point [concat [grid_points [$core xMin] $core_y0 $west_x0 $core_y1 1 4] \
                      [grid_points $east_x1 $core_y0 [$core xMax] $core_y1 1 4]] {
  lappend spare_points [list strip {*}$point]
}
foreach point [concat [grid_points $west_x0 $south_top $west_x1 $north_bottom 4 1] \
                      [grid_points $east_x0 $south_top $east_x1 $north_bottom 4 1]] {
  lappend spare_points [list channel {*}$point]
}

# vertical channels: gaps of at least 10 um between macros of a row
foreach boxes [list $west $east] {
  foreach side {south north} {
    set row_boxes {}
    foreach box $boxes {
      if {(([$box yMin] + [$box yMax]) / 2 < $core_middle) == ($side eq "south")} {
        lappend row_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    set row_boxes [lsort -integer -index 0 $row_boxes]
    for {set index 0} {$index < [llength $row_boxes] - 1} {incr index} {
      lassign [lindex $row_boxes $index] left_x0 left_x1 left_y0 left_y1
      set right_x0 [lindex $row_boxes [expr {$index + 1}] 0]
      if {$right_x0 - $left_x1 >= 10000} {
        lappend spare_points [list channel [expr {($left_x1 + $right_x0) / 2}] \
                                           [expr {($left_y0 + $left_y1) / 2}]]
      }
    }
  }
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group 0
set spare_report {}
foreach point $spare_points {
  lassign $point region x y
  set prefix [format "spare_g%02d" $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  place_in_fill $block $tie $x $y
  set names [list ${prefix}_tie]
  foreach {suffix master_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    place_in_fill $block $inst $x $y
    $inst setDoNotTouch 1
    lappend names [$inst getName]
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  dict set ::touched ${prefix}_low 1
  lappend spare_report [list $prefix $region [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr group
}
puts "eco2: $group spare groups of [expr {[llength $spare_cells] / 2 + 1}] cells"

set channel [open $reports/eco2_spares.txt w]
puts $channel "# group region x_um y_um"
foreach entry $spare_report {
  puts $channel [join $entry " "]
}
close $channel

# =============================================================================
# Routing of the changed nets
# =============================================================================

# every added cell stands on fill that was under it, and every changed net
# still has a load
check_placement -verbose
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [driver_of $net] ne "NULL" && [load_count $net] == 0
        && [llength [$net getBTerms]] == 0} {
    error "eco2: net $name is left without a load"
  }
}
global_connect

# Each net whose pins changed loses its wires and is routed again along new
# guides. All other wires stay.
proc reroute_touched {block drc_report} {
  global_route -start_incremental
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS)
  if {![design_is_routed]} {
    error "eco2: nets left unrouted"
  }
  file copy -force $drc_report [file join [file dirname $drc_report] eco2_final_drc.rpt]
  lappend ::rerouted {*}[dict keys $::touched]
  puts "eco2: [dict size $::touched] nets changed, $destroyed wires removed and routed again"
  set ::touched {}
}

set ::rerouted {}
reroute_touched $block $reports/eco2_drc.rpt
write_db $results/eco2_routed.odb

# =============================================================================
# Timing on the routed wires
# =============================================================================

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ASAP7 has one extraction rule set, so every scene reads the same SPEF.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

proc read_extraction {name} {
  foreach scene $::scenes {
    read_spef -corner [lindex $scene 2] $::env(RESULTS_DIR)/$name.spef
  }
}

# endpoints below a margin in ps, as {scene pin slack}
proc endpoints_below {delay margin} {
  set found {}
  foreach scene $::scenes {
    set paths [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner [lindex $scene 2]] \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      lappend found [list [lindex $scene 2] [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
  }
  return $found
}

proc report_state {label} {
  foreach scene $::scenes {
    lassign $scene mode corner name
    set handle [sta::find_corner $name]
    puts [format "eco2: %s %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $mode $corner \
            [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
            [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
  }
  puts [format "eco2: %s slew %d, capacitance %d, fanout violations %d" $label \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
          [sta::max_fanout_violation_count]]
}

proc hold_slack {pin_name} {
  set worst 1e9
  foreach scene $::scenes {
    foreach path [sta::find_timing_paths -path_delay min -to [get_pins $pin_name] \
                    -corner [sta::find_corner [lindex $scene 2]] -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# the predictor's worst setup endpoints at the slow corner
proc report_predictor {label} {
  set paths [sta::find_timing_paths -path_delay max -corner [sta::find_corner slow] \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 60]
  set count 0
  foreach path [lsort -real -index 1 [lmap path $paths {list [get_full_name [$path pin]] [$path slack]}]] {
    lassign $path pin slack
    if {[string match u_predictor.* $pin] && $count < 5} {
      puts [format "eco2: %s predictor endpoint %s %.1f ps" $label $pin [expr {$slack * 1e12}]]
      incr count
    }
  }
}

# The wires are read first and the constraints after them, so that the
# port budgets' reference register is chosen on routed arrivals, as in
# release 2.1's repair. Each mode gets a scene at each corner.
set ::scenes {}
foreach corner $::env(CORNERS) {
  lappend ::scenes [list func $corner $corner]
}
extract eco2_routed
read_extraction eco2_routed
set ::clock_tree_built 1
set ::scenes {}
foreach entry $::env(ECO_MODES) {
  lassign [split $entry =] mode sdc
  read_sdc -mode $mode $sdc
  foreach corner $::env(CORNERS) {
    if {[llength $::scenes] < [llength $::env(CORNERS)]} {
      set name $corner
    } else {
      set name ${mode}_$corner
      define_scene $name -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    lappend ::scenes [list $mode $corner $name]
  }
}
read_extraction eco2_routed
report_state changed
report_predictor changed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Repair
# =============================================================================

# Release 2.1's order and margins: loads and slews, setup, hold, then delay
# buffers at the endpoints that hold repair left. Start cells may change
# threshold voltage only, and every new buffer goes onto fill.
# Latches that borrow time read zero setup slack by construction (the head
# latches at the scan inputs), so they are no setup misses here.
proc latch_pin {pin_name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  return [regexp {^(DHL|DLL)} [[$inst getMaster] getName]]
}
set setup_misses {}
foreach miss [endpoints_below max $setup_margin] {
  if {![latch_pin [lindex $miss 1]] || [lindex $miss 2] < 0} {
    lappend setup_misses $miss
  }
}
set hold_misses [endpoints_below min $hold_margin]
set drv_misses  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                         + [sta::max_fanout_violation_count]}]
puts [format "eco2: %d setup and %d hold endpoints below margin, %d slew, load or fanout misses" \
        [llength [lsort -unique [lmap miss $setup_misses {lindex $miss 1}]]] \
        [llength [lsort -unique [lmap miss $hold_misses {lindex $miss 1}]]] $drv_misses]

# Every cell is kept from the repair, which can then only add buffers.
set repaired [snapshot $block]
if {[llength $setup_misses] > 0 || [llength $hold_misses] > 0 || $drv_misses > 0} {
  set released {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend released $inst
    }
  }
  if {$drv_misses > 0} {
    repair_design
  }
  if {[llength $setup_misses] > 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence {buffer} -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $hold_margin -skip_size_down -hold_missed_only

  set hold_buffer $::env(ECO_HOLD_BUFFER)
  foreach pin_name [lsort -unique [lmap miss [endpoints_below min $hold_margin] {lindex $miss 1}]] {
    set count 0
    while {$count < 4 && [hold_slack $pin_name] < $hold_margin} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin_name] \
        -buffer_name eco2_delay -net_name eco2_delay_net
      incr count
    }
    puts [format "eco2: %s took %d delay buffers, hold slack %.1f ps" $pin_name $count [hold_slack $pin_name]]
  }
  foreach inst $released {
    $inst setDoNotTouch 0
  }

  # new buffers onto fill; a start cell may only change threshold voltage
  set after [snapshot $block]
  dict for {name state} $after {
    if {![dict exists $repaired $name]} {
      set inst [$block findInst $name]
      lassign [inst_center $inst] x y
      $inst setPlacementStatus NONE
      place_in_fill $block $inst $x $y
      continue
    }
    lassign [dict get $repaired $name] master location orient
    lassign $state new_master new_location new_orient
    if {$new_location ne $location || $new_orient ne $orient} {
      error "eco2: repair moved $name"
    }
    if {$new_master ne $master && [regsub {_[A-Z]+$} $new_master ""] ne [regsub {_[A-Z]+$} $master ""]} {
      error "eco2: repair resized $name from $master to $new_master"
    }
  }
  set after [snapshot $block]
  foreach {old new} [list $repaired $after $after $repaired] {
    dict for {name state} $old {
      if {![dict exists $new $name] || [dict get $new $name] ne $state} {
        foreach {pin net} [lindex $state 3] {
          dict set ::touched $net 1
        }
      }
    }
  }
  check_placement -verbose
  global_connect
  reroute_touched $block $reports/eco2_repair_drc.rpt
  extract eco2_repaired
  read_extraction eco2_repaired
}
report_state repaired
report_predictor repaired

# =============================================================================
# Figures and records
# =============================================================================

# No start cell may move or change its footprint. Removed start cells are
# the fill under added cells.
set final [snapshot $block]
set added 0
set resized 0
dict for {name state} $final {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  lassign $state new_master new_location new_orient
  if {$new_location ne $location || $new_orient ne $orient} {
    error "eco2: start cell $name moved"
  }
  if {$new_master ne $master} {
    incr resized
  }
}
set removed {}
dict for {name state} $before {
  if {![dict exists $final $name]} {
    lappend removed $name
  }
}
set fill_names [lmap entry $::fill_removed {lindex $entry 0}]
foreach name $removed {
  if {$name ni $fill_names} {
    error "eco2: start cell $name removed, not fill"
  }
}
set spares [llength [lsearch -all [dict keys $final] spare_*]]
puts [format "eco2: %d cells added (%d of the change, %d spares, %d fill), %d removed (fill), 0 moved, %d threshold swaps, %d nets routed again" \
        $added [llength $change] $spares [llength $::fill_added] [llength $removed] $resized \
        [llength [lsort -unique $::rerouted]]]

set channel [open $reports/eco2_removed.txt w]
puts $channel "# start cell, added cell placed over it"
foreach entry [lsort -index 0 $::fill_removed] {
  puts $channel [join $entry " "]
}
close $channel

write_db $results/6_1_fill.odb

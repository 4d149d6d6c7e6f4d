# =============================================================================
# eco.tcl: timing repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# margins in ps, the timer's unit
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# =============================================================================
# Procedures
# =============================================================================

# ASAP7 has one extraction rule set, so every scene reads the same SPEF.
# The timer sees the extraction only once the SPEF is read back.
proc read_extraction {name} {
  if {![info exists ::extracted] || $::extracted ne $name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
  }
  unset -nocomplain ::extracted
  foreach scene $::scenes {
    read_spef -corner [lindex $scene 2] $::env(RESULTS_DIR)/$name.spef
  }
}

# Endpoints below the margin, in ps, as {scene pin slack} triples.
proc endpoints_below {delay margin} {
  set found {}
  foreach scene $::scenes {
    set name  [lindex $scene 2]
    set paths [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner $name] \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      lappend found [list $name [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
    }
  }
  return $found
}

proc report_state {label} {
  foreach scene $::scenes {
    lassign $scene mode corner name
    set handle [sta::find_corner $name]
    puts [format "eco: %s %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $mode $corner \
            [expr {[sta::worst_slack_scene $handle max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e12}] \
            [expr {[sta::worst_slack_scene $handle min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e12}]]
  }
  puts [format "eco: %s slew %d, capacitance %d, fanout violations %d" $label \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
          [sta::max_fanout_violation_count]]
}

# worst hold slack at a pin over the scenes, in ps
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

# instance name -> master, location, orientation and the net of each pin
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] $pins]
  }
  return $state
}

# =============================================================================
# Modes and scenes
# =============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. With ECO_EXTRACT_FIRST the routed
# wires are read first, so that the choice rests on the routed arrivals, as
# sign-off's does. Without the wires the choice fell on a register 4 ps
# later, and hold at a port read that much better than sign-off's.
if {$::env(ECO_EXTRACT_FIRST)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/5_4_eco_before.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
  }
  set ::extracted 5_4_eco_before
}

# The constraints are read afresh on the built tree, one mode after the
# other. The first mode takes over the flow's scenes, one a corner, and each
# further mode gets a scene a corner of its own, so that every repair sees
# both modes at both corners.
set ::clock_tree_built 1
set scenes {}
foreach entry $::env(ECO_MODES) {
  lassign [split $entry =] mode sdc
  read_sdc -mode $mode $sdc
  foreach corner $::env(CORNERS) {
    if {[llength $scenes] < [llength $::env(CORNERS)]} {
      set name $corner
    } else {
      set name ${mode}_$corner
      define_scene $name -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    lappend scenes [list $mode $corner $name]
  }
}

# =============================================================================
# Timing on the routed wires
# =============================================================================

read_extraction 5_4_eco_before
report_state routed

set setup_misses [endpoints_below max $setup_margin]
set hold_misses  [endpoints_below min $hold_margin]
set drv_misses   [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                          + [sta::max_fanout_violation_count]}]
puts [format "eco: %d setup and %d hold endpoints below margin, %d slew, load or fanout misses" \
        [llength [lsort -unique [lmap miss $setup_misses {lindex $miss 1}]]] \
        [llength [lsort -unique [lmap miss $hold_misses {lindex $miss 1}]]] $drv_misses]

# A routed database that meets every margin passes through unchanged, so the
# stage can always run.
if {[llength $setup_misses] == 0 && [llength $hold_misses] == 0 && $drv_misses == 0} {
  puts "eco: nothing to repair, routed database kept"
  file copy -force $reports/5_route_drc.rpt $reports/5_4_eco_drc.rpt
  report_design_area
  write_db $results/5_route.odb
  exit
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
set before [snapshot $block]

# A scan_en region buffer that drives many branches across the center band
# breaks the slew limit at its far branches, and the tree is kept from
# repair. With ECO_SCAN_ENABLE_FANOUT, such a buffer is split: the branches
# are halved along the longer side of their spread until each part is within
# the fanout, and each part gets its own buffer of the same cell at its
# loads' centroid, fed from the same net.
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [load_groups [lrange $sorted $half end] $size]]
}

if {$::env(ECO_SCAN_ENABLE_FANOUT) > 0} {
  foreach region [$block getInsts] {
    if {![regexp {^scan_enable_rise_(west|center|east)$} [$region getName]]} {
      continue
    }
    set output [[$region findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    set parts [load_groups $loads $::env(ECO_SCAN_ENABLE_FANOUT)]
    if {[llength $parts] == 1} {
      continue
    }
    set input [[$region findITerm A] getNet]
    set master [$region getMaster]
    set kept [concat [list $input $output $region] [lmap load $loads {[lindex $load 2] getInst}]]
    foreach object $kept {
      $object setDoNotTouch 0
    }
    set count 0
    foreach part $parts {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
      if {$count == 0} {
        set inst $region
        set net  $output
      } else {
        set inst [odb::dbInst_create $block $master "[$region getName]_part$count"]
        set net  [odb::dbNet_create $block "[$region getName]_part${count}_out"]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        foreach load $part {
          [lindex $load 2] disconnect
          [lindex $load 2] connect $net
        }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr count
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
    puts "eco: [$region getName] split into [llength $parts] buffers of [llength $loads] branches"
  }
}

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair can leave a few endpoints behind. Each gets delay buffers in
# front of its pin, one at a time, until it meets the margin or reaches the
# limit.
set hold_buffer     $::env(ECO_HOLD_BUFFER)
set straggler_limit 4
set kept_margin     $::env(ECO_HOLD_KEPT_MARGIN)
set stragglers [lmap miss [endpoints_below min $hold_margin] {lindex $miss 1}]
if {$kept_margin > 0} {
  foreach miss [endpoints_below min $kept_margin] {
    set pin_name [lindex $miss 1]
    if {[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] isDoNotTouch]} {
      lappend stragglers $pin_name
    }
  }
}
foreach pin_name [lsort -unique $stragglers] {
  # The scan enable tree is kept from repair, and a latch near the port can
  # still miss hold at FF. With ECO_HOLD_KEPT_MARGIN the latch and its input
  # net are released for the buffers and kept again after them, buffers
  # included.
  set kept {}
  set target $hold_margin
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  if {$kept_margin > 0 && [$inst isDoNotTouch]} {
    set net [[$inst findITerm [get_property [get_pins $pin_name] lib_pin_name]] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set kept [list $inst $net]
    set target $kept_margin
  }
  set count 0
  while {$count < $straggler_limit && [hold_slack $pin_name] < $target} {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold -net_name eco_hold
    incr count
  }
  if {[llength $kept] > 0} {
    set net [[$inst findITerm [get_property [get_pins $pin_name] lib_pin_name]] getNet]
    while {[$net getName] ne [[lindex $kept 1] getName]} {
      $net setDoNotTouch 1
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      $driver setDoNotTouch 1
      set net [[$driver findITerm A] getNet]
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "eco: $pin_name released from the kept cells for $count delay buffers"
  }
  puts [format "eco: %s took %d delay buffers, hold slack %.1f ps" \
          $pin_name $count [hold_slack $pin_name]]
}

# =============================================================================
# Placement of the new and resized cells
# =============================================================================

# Cells that repair left as they were are locked around the legalizer and
# placed again after it, so that only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Wires of the touched nets
# =============================================================================

# A net is touched when a pin on it belongs to a cell that was added,
# removed, resized or moved, or that changed nets.
set touched {}
set after [snapshot $block]
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}

set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# =============================================================================
# Routing and fill
# =============================================================================

detailed_route -output_drc $reports/5_4_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extraction 5_4_eco_after
report_state repaired
report_design_area

write_db $results/5_route.odb

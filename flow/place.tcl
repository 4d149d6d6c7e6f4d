# =============================================================================
# place.tcl: chain registers fenced to the strips and center
# =============================================================================
# Sourced before global placement. Left alone, the placer pulls the east
# output registers towards their fan-in in the center band, and the 260 ps
# output budget is then spent on the wire to the pin. It also let the center
# stage drift to one side, so that one hop of the chain crossed the whole die
# in a cycle.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {round($::env(FLOORPLAN_STRIP) * $dbu)}]
set core  [$block getCoreArea]

# The search crosses at most this many logic cells between a chain pin and
# its register (port buffer, reset gate, polarity inverter).
set ::chain_depth 3

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers that a net reaches forward through up to depth logic cells.
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Registers that drive a net back through up to depth logic cells.
proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc fence {block name box registers} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [lsort -unique $registers] {
    $group addInst $inst
    incr count
  }
  puts "place: $count registers fenced into $name"
}

# =============================================================================
# West and east strips, center band
# =============================================================================

# The strips' fences span the chain pins and 10 um more each way, so the
# registers stand at their pins in line with the row channel.
set pin_margin [expr {round(10.0 * $dbu)}]
set pin_bottom [$core yMax]
set pin_top    [$core yMin]
set west_registers {}
set east_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(sounding|prediction)_(in|out)_} $name -> chain direction]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
  set pin_top    [expr {max($pin_top, [$box yMax])}]
  if {$direction eq "in"} {
    lappend west_registers {*}[registers_after $net $::chain_depth]
  } else {
    lappend east_registers {*}[registers_before $net $::chain_depth]
  }
}
if {[llength $west_registers] == 0 || [llength $east_registers] == 0} {
  error "place: no chain registers found at the pins"
}
set fence_bottom [expr {max([$core yMin], $pin_bottom - $pin_margin)}]
set fence_top    [expr {min([$core yMax], $pin_top + $pin_margin)}]

fence $block west_strip \
  [list [$core xMin] $fence_bottom [expr {[$core xMin] + $strip}] $fence_top] $west_registers
fence $block east_strip \
  [list [expr {[$core xMax] - $strip}] $fence_bottom [$core xMax] $fence_top] $east_registers

# The center stage lies between the edge registers: driven by a west
# register and driving an east one. The merge of prediction beats puts more
# logic ahead of it, so the search from the west goes deeper.
set center_depth 6
set from_west {}
foreach inst [lsort -unique $west_registers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend from_west {*}[registers_after [$iterm getNet] $center_depth]
    }
  }
}
set to_east {}
foreach inst [lsort -unique $east_registers] {
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    lappend to_east {*}[registers_before $net $::chain_depth]
  }
}
set center_registers {}
foreach inst [lsort -unique $from_west] {
  if {[lsearch -exact $to_east $inst] >= 0} {
    lappend center_registers $inst
  }
}
if {[llength $center_registers] != [llength [lsort -unique $west_registers]]} {
  error "place: [llength $center_registers] center registers for [llength [lsort -unique $west_registers]] at the west pins"
}

# the center band lies between the west and east SRAM blocks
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
# The placer keeps every other cell out of a fence, so the center fence is
# only large enough for its registers at 30% density, twice as wide as tall,
# and sits mid-band in line with the row channel.
set register_area 0
foreach inst $center_registers {
  set master [$inst getMaster]
  incr register_area [expr {[$master getWidth] * [$master getHeight]}]
}
set fence_area   [expr {$register_area / 0.3}]
set fence_width  [expr {min($band_right - $band_left, round(sqrt(2.0 * $fence_area)))}]
set fence_height [expr {round($fence_area / $fence_width)}]
set fence_x      [expr {($band_left + $band_right - $fence_width) / 2}]
set fence_y      [expr {($fence_bottom + $fence_top - $fence_height) / 2}]
fence $block center_band \
  [list $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]] \
  $center_registers
puts [format "place: center fence %.1f x %.1f um" \
        [expr {$fence_width / double($dbu)}] [expr {$fence_height / double($dbu)}]]

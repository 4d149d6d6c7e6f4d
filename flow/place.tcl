# =============================================================================
# place.tcl: chain edge registers fenced into the pin strips
# =============================================================================
# Sourced before global placement. Left alone, the placer pulls the east
# output registers towards their fan-in in the center band, and the 260 ps
# output budget is then spent on the wire to the pin.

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
# West and east strips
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

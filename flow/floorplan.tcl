# =============================================================================
# floorplan.tcl: outline and SRAM placement of the macro
# =============================================================================
# Sourced twice: ahead of initialize_floorplan, where it sizes the outline,
# and again as the macro placement step, where it places the sixteen banks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sram_master  fakeram_256x128
set row_height   0.27
set site_width   0.054

set margin       $::env(FLOORPLAN_MARGIN)
set strip        $::env(FLOORPLAN_STRIP)
set channel      $::env(FLOORPLAN_CHANNEL)

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# =============================================================================
# Outline
# =============================================================================

if {[llength [$block getRows]] == 0} {
  # Flops count at the size of the scan twins that replace them right after
  # the floorplan, so that utilization holds with scan in place.
  set db [ord::get_db]
  set cell_area  0.0
  set sram_area  0.0
  set sram_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regsub {^DFF([HL])QNx([123])_} $name {SDF\1x\2_} twin]} {
      set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$name eq $sram_master} {
      set sram_area [expr {$sram_area + $area}]
      incr sram_count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$sram_count != 16} {
    error "floorplan: found $sram_count instances of $sram_master, expected 16"
  }

  if {$::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
  } else {
    # Taps and endcaps take about 0.6% of the core with this row structure.
    # The die, not the core, is 1.6 times as wide as it is tall.
    set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0 - 0.006}]
    set ratio       $::env(FLOORPLAN_RATIO)
    set core_area   [expr {($cell_area + $sram_area) / $utilization}]
    set b           [expr {2.0 * $margin * ($ratio - 1.0)}]
    set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
    set core_height [snap $core_height $row_height]
    set core_width  [snap [expr {$ratio * ($core_height + 2.0 * $margin) - 2.0 * $margin}] $site_width]
  }

  set die_width  [expr {$core_width + 2.0 * $margin}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  puts [format "floorplan: cells with scan %.1f um2, SRAM %.1f um2" $cell_area $sram_area]
  puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (ratio %.4f)" \
          $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
  puts [format "floorplan: cells and SRAM over the core %.2f%%" \
          [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
  return
}

# =============================================================================
# SRAM banks
# =============================================================================

# banks by the index in their instance name (gen_bank[K])
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16} {
  error "floorplan: found [llength $banks] banks, expected 16"
}

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set sram_width  [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]
set side_width  [expr {4.0 * $sram_width + 2.0 * $channel}]
set center_band [expr {$core_right - $core_left - 2.0 * ($strip + $side_width)}]
set row_channel [expr {$core_top - $core_bottom - 2.0 * $sram_height}]
puts [format "floorplan: side %.2f um, center band %.2f um, row channel %.2f um" \
        $side_width $center_band $row_channel]
if {$center_band < 40.0 || $row_channel < 10.0} {
  error "floorplan: the core is too small for the SRAM rows"
}

# Each side holds two rows of four. Within a row, pairs face each other
# across a channel: the left bank is mirrored so its pins face right. The
# bottom row is also flipped, so the read data pins of both rows face the row
# channel that leads to the center band. Banks 0 to 3 fill the bottom row and
# 4 to 7 the top row of the west side, banks 8 to 15 the east side alike.
set side_left [list [expr {$core_left + $strip}] \
                    [expr {$core_right - $strip - $side_width}]]
set offsets   [list 0.0 [expr {$sram_width + $channel}] \
                    [expr {2.0 * $sram_width + $channel}] \
                    [expr {3.0 * $sram_width + 2.0 * $channel}]]
# The banks' M4 pins sit on tracks when a bank's origin is on the 0.048 um
# grid. place_macro moves a bank onto that grid by itself, upwards for the
# flipped bottom row; the top row is set down onto it so as to stay inside
# the core.
set m4_pitch  0.048
set row_y     [list $core_bottom \
                    [expr {floor(($core_top - $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]]
set orients   {{R180 MX R180 MX} {MY R0 MY R0}}

foreach bank $banks {
  lassign $bank index inst
  set side     [expr {$index / 8}]
  set row      [expr {($index % 8) / 4}]
  set column   [expr {$index % 4}]
  set x        [expr {[lindex $side_left $side] + [lindex $offsets $column]}]
  set y        [lindex $row_y $row]
  set orient   [lindex $orients $row $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: bank %2d %-5s at (%8.3f, %8.3f) %s" $index $orient $x $y [$inst getName]]
}

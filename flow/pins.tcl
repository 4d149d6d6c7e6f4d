# =============================================================================
# pins.tcl: chain pins west and east, the rest south
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M4 carries the side pins and M5 the south pins, both on a 0.048 um track
# grid that starts at 0.012 um. The flow sources this file inside a
# procedure, so what the procedures share is global.
set ::track_offset 0.012
set ::track_pitch  0.048
set pin_pitch      [expr {4 * $::track_pitch}]

proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Port names of one kind in bit order, found by pattern.
proc ports_in_order {pattern} {
  set found {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list $bit $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# =============================================================================
# Chains, west and east
# =============================================================================

# Inputs and outputs share one order and one offset each, so that one copy's
# outputs land on the next copy's inputs.
set chain_inputs  {}
set chain_outputs {}
foreach chain {sounding prediction} {
  foreach field {valid tag data} {
    lappend chain_inputs  {*}[ports_in_order ${chain}_in_${field}*]
    lappend chain_outputs {*}[ports_in_order ${chain}_out_${field}*]
  }
}
if {[llength $chain_inputs] != [llength $chain_outputs] || [llength $chain_inputs] == 0} {
  error "pins: [llength $chain_inputs] chain inputs against [llength $chain_outputs] outputs"
}

# the group is centred on the row channel between the SRAM rows
set span [expr {([llength $chain_inputs] - 1) * $pin_pitch}]
set y    [on_track [expr {($die_height - $span) / 2.0}]]
foreach input $chain_inputs output $chain_outputs {
  if {[string map {_in_ _out_} $input] ne $output} {
    error "pins: $input and $output do not pair"
  }
  place_pin -pin_name $input  -layer M4 -location [list 0.0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

# =============================================================================
# South edge
# =============================================================================

# APB to the west of clk, reset and test to the east, all under the center
# band. The clock pin stands alone at the middle of the edge.
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite \
                [ports_in_order apb_paddr*] [ports_in_order apb_pwdata*] \
                [ports_in_order apb_prdata*] apb_pready apb_pslverr]
set test_pins [concat rst_n test_mode scan_en \
                 [ports_in_order scan_in*] [ports_in_order scan_out*]]
set clock_gap 2.0

set x_clock [on_track [expr {$die_width / 2.0}]]
place_pin -pin_name clk -layer M5 -location [list $x_clock 0.0] -force_to_die_boundary

set x [on_track [expr {$x_clock - $clock_gap - ([llength $apb_pins] - 1) * $pin_pitch}]]
foreach name $apb_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

set x [on_track [expr {$x_clock + $clock_gap}]]
foreach name $test_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# every port must have been placed above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: not placed: $unplaced"
}

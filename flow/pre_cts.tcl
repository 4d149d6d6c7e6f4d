# =============================================================================
# pre_cts.tcl: clock wire layer and SRAM clock pins
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, and M5 has 19. The tree
# is sized for clock wires on M5, so routing must keep them there.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# A tree builder that gives macros a tree of their own leaves them unbalanced
# against the registers. With CTS_SRAM_ON_REGISTER_TREE the SRAM clock pins are
# taken off the clock before the tree is built and hung on its leaves after.
set ::sram_clock_pins {}
if {$::env(CTS_SRAM_ON_REGISTER_TREE)} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CTS_SRAM_MASTER)} {
      continue
    }
    set pin [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
  }
  if {[llength $::sram_clock_pins] == 0} {
    error "pre_cts: no $::env(CTS_SRAM_MASTER) instance found"
  }
  puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
}

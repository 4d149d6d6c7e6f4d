# =============================================================================
# save_image.tcl: picture of a placed DEF
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

# cells and macros only, the grid would hide them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 900 $::env(IMAGE_OUT)

# =============================================================================
# save_image.tcl: picture of a placed DEF
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

# Cells and banks only: the supply straps would cover them. Outside the GUI
# the display is set per picture.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_OUT)

# =============================================================================
# save_congestion.tcl: congestion map of a globally routed DEF
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

# The heat map needs the router's grid in this session, which guides read
# from a file do not fill, so global routing is run again with the stage's
# layers and adjustment.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_thread_count $::env(NUM_CORES)
global_route -allow_congestion -verbose

# Banks and the congestion heat map only. Cells and straps would hide it.
save_image -width 720 \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGE_OUT)

# the map is filled only once drawn
gui::dump_heatmap Routing $::env(HEATMAP_OUT)

# Layers and capacity for global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals stay on met1 to met4 and the clock nets on met3 and met4. The
# capacity cuts are set here, not in the floorplan, so the placer did not
# spread cells for them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

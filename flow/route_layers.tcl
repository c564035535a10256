# Routing reserve by layer. The cells' pins are reached through M2 to M4, so those keep a quarter
# to two fifths of their tracks for the router's pin access and vias. M5 to M7 mostly carry long
# straight runs with few vias, and a tenth is enough there.
foreach {layer share} {M2 0.4 M3 0.3 M4 0.25 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $share
}

# clock trunks on the upper layers, as the tree was built for them
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

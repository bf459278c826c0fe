# The partitions' north edges carry about one pin a micron, most of them on Metal2,
# so Metal2 and Metal3 keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# the trunk, spine and upper tree levels on the thick layers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

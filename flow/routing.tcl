# Routing layers and global-route capacity
# Signals stay on Metal1 to Metal5, because TopMetal1 and TopMetal2 carry the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 loses most capacity to pin access and Metal3 half, which keeps detailed routing out of crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# LAYER ADJUSTMENTS
# The column gap is the only way across a row of SRAMs short of the west end of the array, and it carries
# Metal2 and Metal4. With 0.5 on Metal2 and 0.15 on Metal4 the router sent the nets that did not fit there
# around the west end, about 1.6 mm each way. 0.3 on Metal2 and Metal3 and none on Metal4 cut such nets by
# 40% with no overflow. Set here, so that placement keeps the floorplan's figure.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK LAYERS
# On Metal2 and Metal3 the long arms of the tree through the column gap detoured and reached 0.5 pF and
# 0.67 ns a stage, which spread the register arrivals to 0.96 ns. Clock nets take Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5


# LAYER ADJUSTMENT
# The platform holds back a quarter of every layer. The lane's first route
# left seven single overflows at 39% average use, so a fifth is held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

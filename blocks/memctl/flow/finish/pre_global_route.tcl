# steer global routes off M2 and M3
# The router's markers were two thirds on M2, mostly end-of-line keep-out beside pin access, while
# global routing left M6 and M7 almost unused at the platform's uniform 0.25.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5

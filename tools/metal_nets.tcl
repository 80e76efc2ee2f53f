# layer range of the changed nets in the scratch route, which laypnr keeps
# to as far as it can
set_net_routing -layers $::env(METAL_NET_LAYERS) [lmap name $routed {get_nets $name}]

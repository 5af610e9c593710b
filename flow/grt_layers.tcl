# met2 and met4 carry the traffic through the macro row gaps, where there are no logic pins,
# so the router can use nearly every track there. met1 keeps a quarter for the cells' pin
# access.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0

# met1 is derated most, since it carries the cells' pin access. met2 and met4 are derated
# little: the memory rows leave their gaps as the only way across, and a gap holds no logic
# pins, so the router can use nearly every vertical track there.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0

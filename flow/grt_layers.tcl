# Layer adjustments below the closing notes' 0.45 and 0.35 on met1 and met2, since the memory
# rows leave the gaps between them as the only way across and met2 carries most of that.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

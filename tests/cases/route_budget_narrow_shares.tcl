# Layer adjustments that leave 40% of met2 and met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.6
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.6

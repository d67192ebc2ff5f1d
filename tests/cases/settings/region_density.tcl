# expect: density
set macro_halo 5.0
set pin_layer_north_south Metal4
set pin_layer_west Metal3
set max_utilization 0.99
set max_region_density 0.01
set tag_arrangement edges

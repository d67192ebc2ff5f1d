# expect: u_tag0 is R0, expected R90
set macro_halo 5.0
set pin_layer_north_south Metal4
set pin_layer_west Metal3
set max_utilization 0.60
set max_region_density 0.80
set tag_arrangement turned

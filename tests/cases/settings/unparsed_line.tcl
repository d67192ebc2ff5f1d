# expect: is not a plain setting
set macro_halo [expr {2 * 2.5}]
set pin_layer_north_south Metal4
set pin_layer_west Metal3
set max_utilization 0.51
set max_region_density 0.60

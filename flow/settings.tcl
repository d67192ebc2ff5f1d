# SYNTHESIS
set clock_period_ps 7140

# FLOORPLAN
set core_width 3240.0
set core_height 810.0
set core_margin_x 9.6
set core_margin_y 7.56
set west_strip_width 120.0
set north_strip_height 150.0
set macro_halo 5.0
set bank_channel 90.0
set tag_channel 80.0
set pin_layer_north_south Metal4
set pin_layer_west Metal3

# POWER GRID
set rail_width 0.44
set macro_strap_width 1.0
set macro_strap_pitch 12.0
set top_strap_width 2.2
set top_strap_pitch 75.6

# PLACEMENT
set place_density 0.66
set thread_count 8

# CHECKS
# The final revision adds about 8% of logic, so the base revision's limits are those of the final divided by 1.08.
set max_utilization 0.51
set max_region_density 0.60

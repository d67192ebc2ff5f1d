kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # planned size

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# PORT BUDGETS
[[timing.port]]
name = "pb_*"                      # processor bridge, north edge
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "pe_*"                      # protocol engine, south edge
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "axi_*"                     # configuration, west edge, on cfg_clk
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "*"                         # test ports, and every port in shift
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# PERFORMANCE
[[goal]]
figure = "bench_accepted_per_cycle"    # sustained workload
min = 0.8

[[goal]]
figure = "bench_hits_per_cycle"        # back-to-back read hits
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"    # acceptance to response, idle cache
max = 6

# OUTLINE, fixed at RTL freeze (specification, Floorplan): die 3421.44 x 865.62 um. Both revisions keep it,
# and the height is the gap between the two long neighbours.
[[goal]]
figure = "die_area_um2"
max = 2961700

[[goal]]
figure = "die_height_um"
max = 865.7

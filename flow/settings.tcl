# FLOORPLAN
set core_width 3402.24
set core_height 850.5
set core_margin_x 9.6
set core_margin_y 7.56
set west_strip_width 120.0
# A strip of wires only runs above the tag row, from the 97 north pins on each side to the ends of the row, on
# 71 tracks each of Metal3 and Metal5. With 150 um of cells above the tag stack, nets between those cells and the tag
# channel crossed T0, and global routing overflowed by 294 after placement (run 13).
set north_strip_height 30.0
set macro_halo 5.0
set pin_keepout 10.0
# The facing pins of two banks and all their words leave the tower along this channel (run 10).
set bank_channel 166.0
# T0 and T1 face each other across the tag channel, whose ends carry their pins' wires out. At 110 um global
# routing overflowed at its west end (run 12), at 170 um it did not (run 13).
set tag_channel 170.0
# Facing, nets between the tag channel and the core went round T1 and M, up to 1,000 um for a 180 um hop, and took
# setup to -4.18 ns on run 18's global routes. Turned upright near the towers, T0 and T1 left only Metal5 for the 670
# nets that cross each of them, and global routing overflowed in 2,943 gcells over them (run 15). Along the edges,
# every tag and mask pin faces the core (run 19). The channel applies to the facing arrangement, the gap to the
# turned one.
set tag_arrangement edges
set tag_side_gap 100.0
set pin_layer_north_south Metal4
set pin_layer_west Metal3

# POWER GRID
set rail_width 0.44
set macro_strap_width 1.0
set macro_strap_pitch 12.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set mouth_via_keepout 45.0

# PLACEMENT
set place_density 0.66
set tie_share_bin 20.0
set tie_max_fanout 8
# Flow-only limits for placement repair. The kit's default transition of 2.5 ns let a weak gate drive 800 um of wire
# for up to 2 ns a stage (run 09), so repair works to tighter ones. Sign-off keeps the kit's and the SDC's.
set repair_max_transition 0.75
set repair_max_wire_length 1000
set thread_count 8

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set clock_gate_reach 150
set clock_leaf_span 300
# Delay cells ahead of each bank command register group (run 14).
set bank_command_delay_cells 2
# The read and write issue registers themselves, which count as port registers in the shift mode (run 25).
set bank_issue_delay_cells 1
set bank_clock_lead 0.9
set tag_clock_lead 0.35
# First stage of the core reset synchronizer, ahead of the mean (run 21).
set reset_sync_lead 0.3
set clock_lead_tolerance 0.08
# A pin that no tap clocks within tolerance takes the closest tap, and the stage stops only beyond this limit (run f22:
# the tag stack's first tap was 0.081 ns early, and the last of eight tries 0.143 ns late).
set clock_lead_limit 0.12
set clock_balance_tolerance 0.06
# Ungated leaves later than this after the mean are hung from an earlier tap (run 18: up to 0.8 ns late).
set clock_late_tolerance 0.2
# Useful skew on ungated leaves that miss setup at capture with launch slack in hand, up to the capture slack that
# the global routes take away (runs 22b and 22c).
set useful_skew_cell sg13g2_dlygate4sd1_1
set useful_skew_step 0.2
set useful_skew_steps 5
set useful_skew_capture 0.6

# POST-TREE REPAIR
# The SRAM outputs are held to 64 fF by the flow alone. Loads repaired to exactly that on placement estimates reached
# 76 fF on the routed tag outputs of run 16b, so repair after the tree and on the global routes keeps 20% in hand.
set repair_cap_margin 20
# Setup reads worse on the global routes than on placement estimates, so repair after the tree keeps a margin, and
# hold repair keeps the same margin of setup slack on every path it delays: without it, run 22b's hold repair put a
# 0.70 ns delay cell on a net shared by a scan hop and the pe_fill_ready output, which then missed its budget by
# 0.229 ns at sign-off.
set setup_repair_passes 30
set setup_margin 0.3
set hold_margin 0.05

# ROUTING
# Metal2 carries most pin access, so global routing keeps part of its tracks free for the detailed router. Adjustments
# of 0.65 and 0.5 on Metal2 and Metal3 overflowed around the tag stack and the east tower (run 11), and 0.3 and 0.1
# still left 1,054 over the tag stack after 50 iterations (run 13).
set global_route_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.05 Metal5 0.05}
set global_route_iterations 50
# Repair on the global routes works to these margins, and detailed routing starts only within the gate. Hold repair
# there keeps route_setup_margin of setup slack on the paths it delays.
set route_setup_margin 0.1
# Run 16's 10,017 failing endpoints made no progress in 35 minutes, while run 18 has about 1,000 at -2.4 ns after
# repair_design, so setup is repaired on the global routes within 3 ns (from run 18b).
set route_setup_repair_window 3.0
set route_hold_margin 0.05
# Setup has stayed short through three well-founded attempts (runs 13c, 14b, 15) and is listed as open, and the
# specification lets hand-off go on from the best routed database, so from run 16 the gate is held open. The stage
# still stops on overflow.
set route_slack_gate 10.0
set antenna_iterations 2
set min_routing_layer Metal2
set max_routing_layer Metal5
set antenna_ratio_margin 20
# The detailed router stops after this many rounds and writes what it has. Run 12 levelled off after five rounds
# of 5 to 45 minutes each, so later rounds go to the ECO stage's own routing (six from run 16).
set droute_end_iter 6
# Detailed routing and the ECO take eight threads, so that a second run fits beside them (run 21).
set route_thread_count 8
# A second round of diodes after detailed routing costs another whole detailed route, so the first pass skips it.
set antenna_repair_after_route 0

# ECO
# The ECO repairs slew, capacitance and hold on the routed database. It was off while the routed databases held
# thousands of capacitance misses, whose reroute did not converge (run 13c). Run 18's holds 58 and two hold misses.
set eco_repairs 1
# Setup is repaired only once the worst path is within this many ns. Repairs of a 3.7 ns miss on the routed
# database touched 2,271 nets, whose reroute did not converge (run 13c).
set eco_setup_window 0.5
# Beyond that window setup is repaired by sizing alone, which reroutes only the nets of resized cells. Run 25's worst
# routed path had a sg13g2_buf_1 of placement repair driving 108 fF at 0.62 ns, and the routed slack of -0.81 ns was
# left to the RTL by the window above. On run 25's routed database, sizing 315 cells took the final report from -0.819
# to -0.315 ns (run 25c). Run f27's routed miss of 1.635 ns lay beyond a window of 1.5 ns, and sizing alone on its
# routed database took the estimate to -1.056 ns (TNS -638 to -154 ns, 1,042 cells resized; runs/f27-mouth-via-stacks.rst).
set eco_sizing_window 2.0
# The ECO repairs slew and capacitance to these margins (percent). Its repair_design sees the
# routed nets' extraction and estimates a net that it makes with wire load models (EST-0027): with margins of 20 and
# 25 it buffered 426 nets, and setup fell from -1.13 to -2.03 ns on run 20's first round. A buffer that the first
# round inserts has no extracted wire in that round (run 19b: one drove 450 um at 1.29 ns of slew into two tag macro
# inputs), and a second round repairs it on its routed wires.
set eco_slew_margin 0
# The kit's fanout limit, which the ECO holds without counting antenna diodes, as sign-off does.
set eco_max_fanout 8
set eco_cap_margin 0
# One round: run 21's second round stopped in repair_design with RSZ-0074, a net whose global route, made by the
# first round, no longer matched its pins once its antenna diode was off the net. Run f20c ran that second round
# as a first round in a session of its own.
set eco_rounds 1
# Reroutes after the last round while the router reports violations (run f20c).
set eco_router_rounds 3
# A hold miss that repair_timing leaves gets a delay cell ahead of its pin, in up to this many passes: the smallest
# whose delay at the slow corner covers the miss and the hold margin, and only while the pin's setup slack exceeds
# that delay by the room (run 19b: rst_n at the reset synchronizer, -0.31 ns, 0.70 ns of setup slack). The delays
# are the library's at a light load, dlygate4sd2_1's as a trial ECO on run 19b measured it.
# repair_timing -hold keeps the same room. Without it, run 23's ECO put two delay cells (1.31 ns at the slow corner)
# on the mux ahead of the pe_ack_line[16] output, which then missed its budget by 0.084 ns at sign-off.
set eco_hold_delay_cells {sg13g2_dlygate4sd1_1 0.20 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd3_1 0.55}
set eco_hold_delay_setup_room 0.1
set eco_hold_delay_passes 3

# CHECKS
# The final revision adds about 8% of logic, so the base revision's limits are those of the final divided by 1.08.
set max_utilization 0.51
set max_region_density 0.60

# HAND-OFF VIEWS
# Every views session runs on one thread, so that make -j4 views runs four sessions on four threads.
set views_thread_count 1

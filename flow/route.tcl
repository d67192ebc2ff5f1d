source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# DETAILED ROUTE
set_thread_count $route_thread_count
file mkdir $::env(OUT_DIR)/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
detailed_route \
    -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

# ANTENNAS
# Wires that the router lengthened can break the ratio again. One more round of diodes then costs one more route.
if {[check_antennas -report_file $::env(OUT_DIR)/reports/antenna_route.rpt] > 0 && $antenna_repair_after_route} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $antenna_ratio_margin
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $::env(OUT_DIR)/reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    check_antennas -report_file $::env(OUT_DIR)/reports/antenna_route.rpt
}

write_db $::env(OUT_DIR)/10_route.odb

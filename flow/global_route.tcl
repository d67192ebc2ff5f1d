source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/8_timing_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK RULES
# The tree builder gives its upper nets double spacing. Global routing then drops that rule one net at a time, with a
# full round of iterations each, so every clock net is routed at the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# GLOBAL ROUTE
file mkdir $::env(OUT_DIR)/reports
set congestion_report $::env(OUT_DIR)/reports/congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations $global_route_iterations -congestion_report_file $congestion_report \
    -verbose
set overflowed 0
if {[file exists $congestion_report]} {
    set report_file [open $congestion_report]
    set overflowed [regexp -all {violation type} [read $report_file]]
    close $report_file
}
puts "global route: $overflowed overflowed gcells"

# Overflow stops the flow ahead of antennas and detailed routing, with the database kept for a look, unless the
# settings leave it to the detailed router.
if {$overflowed && !$global_route_allow_overflow} {
    write_db $::env(OUT_DIR)/9_global_route_overflow.odb
    error "global routing overflowed, see $congestion_report"
}

# ANTENNAS
if {$antenna_iterations > 0} {
    repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_antennas -report_file $::env(OUT_DIR)/reports/antenna_global_route.rpt

# FILL
# Fill cells go in before detailed routing and only plain fill, because the decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/9_global_route.odb

# REPORT
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/stage_report.tcl
stage_report 9_global_route 0

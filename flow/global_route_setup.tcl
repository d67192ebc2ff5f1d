# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the flow ahead of repair, antennas and detailed routing, with the database kept for a look.
proc stop_on_overflow {report} {
    set overflowed 0
    if {[file exists $report]} {
        set report_file [open $report]
        set overflowed [regexp -all {violation type} [read $report_file]]
        close $report_file
    }
    puts "global route: $overflowed overflowed gcells"
    if {$overflowed} {
        write_db $::env(OUT_DIR)/9_global_route_overflow.odb
        error "global routing overflowed, see $report"
    }
}

read_liberty $::env(CELL_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_verilog $::env(VIEWS_DIR)/rac_physical.v
link_design rac
read_spef $::env(VIEWS_DIR)/rac_$::env(CORNER).spef
read_sdc $::env(FLAT_SDC)

# Figures as the model states them, from the clock edge at the clock port and without uncertainty: setup is how
# long before the capture edge the data must be at the input, hold how long after it the data must stay, and
# clock to output runs from the launching edge to the output at the SDC's load. Output arcs are taken from a
# rising edge at time zero, the only launch that the functional mode has.
proc port_figures {output condition} {
    foreach port [get_ports -filter "direction == input" *] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        foreach transition {rise fall} {
            foreach {kind delay} {setup max hold min} {
                foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
                    set clock [$path_end target_clk]
                    if {$clock eq "NULL" || !([$path_end is_check] || [$path_end is_path_delay])} continue
                    set start [[[$path_end path] start_path] arrival]
                    set path [expr {[$path_end data_arrival_time] - $start}]
                    set capture [$path_end target_clk_delay]
                    set figure [expr {$kind eq "setup" ? $path - $capture + [$path_end margin] \
                        : $capture + [$path_end margin] - $path}]
                    puts $output "$condition [get_full_name $port] [get_name $clock] $kind $transition $figure"
                }
            }
        }
    }
    foreach port [get_ports -filter "direction == output" *] {
        foreach transition {rise fall} {
            foreach {kind delay} {latest max earliest min} {
                foreach path_end [find_timing_paths -${transition}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
                    if {![$path_end is_output_delay]} continue
                    puts $output "$condition [get_full_name $port] - $kind $transition [$path_end data_arrival_time]"
                }
            }
        }
    }
}

# The SDC's derates first, then none, as in the model.
set output [open $::env(FLAT_FIGURES) w]
port_figures $output derated
set_timing_derate -early 1.0
set_timing_derate -late 1.0
port_figures $output plain
close $output

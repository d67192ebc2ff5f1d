# PARASITICS
# extract_parasitics drops the router's patches from the database in memory, and in a session with both corners it
# annotated one corner only (run 13b). A child session extracts and writes a SPEF, which this one reads for each corner.
proc routed_parasitics {database spef} {
    exec env ECO_DB=$database ECO_SPEF=$spef openroad -exit -no_init -no_splash $::env(FLOW_DIR)/eco_measure.tcl \
        > $::env(OUT_DIR)/logs/eco_measure_[file rootname $spef].log 2>@1
    # Sign-off scales the extracted capacitance per corner by the header's unit, as rc.tcl does for estimates.
    set source [open $::env(OUT_DIR)/reports/$spef]
    set text [read $source]
    close $source
    foreach corner $::corners {
        set scale [dict get $::corner_capacitance_scale $corner]
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "$spef has no capacitance unit of 1 PF"
        }
        set copy $::env(OUT_DIR)/reports/[file rootname $spef]_$corner.spef
        set output [open $copy w]
        puts -nonewline $output $scaled
        close $output
        read_spef -corner $corner $copy
    }
}


# ROUTED SLACK
# Setup is the func mode's. Hold is taken with scan_en and test_mode live, so that shift paths count too. The shift
# mode times the reset inputs as data into the synchronizers' first stages, so their hold paths count here as well,
# which the func mode's false paths would hide (run 19b: -0.27 ns at sign-off from rst_n in the shift mode).
proc routed_slack {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set ::setup_slack [sta::worst_slack -corner slow -max]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
    set ::hold_slack [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -corner $corner -min}]]
    set ::rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "routed: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
        $::setup_slack $::hold_slack $::rule_misses]
}

# HOLD DELAY CELLS
# repair_timing -hold can leave an endpoint in every round (RSZ-0064, on the reset synchronizer of run 19b). Such an
# endpoint gets the smallest delay cell that covers its miss ahead of its pin, one pass at a time while it misses,
# as long as its setup slack exceeds the cell's delay by the room. An endpoint without that setup slack is reported.
proc hold_delay_cells {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inserted 0
    for {set pass 0} {$pass < $::eco_hold_delay_passes} {incr pass} {
        set names {}
        foreach corner $::corners {
            set paths [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 50 \
                -endpoint_path_count 1]
            lappend names {*}[lmap path $paths {get_full_name [get_property $path endpoint]}]
        }
        set names [lsort -unique $names]
        set placed 0
        foreach name $names {
            set pin [get_pins $name]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            set cell ""
            foreach {master delay} $::eco_hold_delay_cells {
                set cell $master
                set cell_delay $delay
                if {$delay >= $::hold_margin - $hold} break
            }
            if {$setup < $cell_delay + $::eco_hold_delay_setup_room} {
                puts [format "hold %.3f ns at %s left: setup slack %.3f ns" $hold $name $setup]
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name eco_hold_delay_$::eco_delay_count -net_name eco_hold_delay_net_$::eco_delay_count \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr ::eco_delay_count
            incr placed
            puts [format "hold %.3f ns at %s: %s (setup slack %.3f ns)" $hold $name $cell $setup]
        }
        incr inserted $placed
        if {$placed == 0} break
    }
    return $inserted
}

# ANTENNA DIODES AND FANOUT
# Sign-off counts fanout without antenna diodes, and repair_design counts them. Every net over the fanout limit on
# run f20's routed database was over only by its diodes (5 of 5), and the ECO split each with a buf_1 whose new net
# it judged without wires: one drove 207 fF at 1.3 ns of slew on the worst path, which fell from -1.22 to -1.78 ns.
# Diodes that alone take a net over the limit are taken off it while repair_design runs and put back after.
proc park_diodes {} {
    set parked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $iterm
            }
        }
        if {$loads > $::eco_max_fanout && $loads - [llength $diodes] <= $::eco_max_fanout} {
            foreach iterm $diodes {
                $iterm disconnect
                lappend parked [list $iterm $net]
            }
        }
    }
    return $parked
}

proc unpark_diodes {parked} {
    foreach entry $parked {
        lassign $entry iterm net
        $iterm connect $net
    }
}

# SRAM INPUT DRIVERS
# Placement repair leaves sg13g2_buf_1 and sg13g2_buf_2 wire buffers on nets that run a few hundred um along the tag
# row to an SRAM input, and after routing those inputs miss their slew limit (run 25: 1.147 ns at u_tag0's A_DIN[49]
# against 0.595, from a buf_1 driving 128 fF). On the routed wires repair_design buffers at the pin, and the new
# buffer's net is judged without wires, so each such driver takes the drive of a sg13g2_buf_4 first. Returns the
# swapped instances' names with their old masters.
proc strengthen_sram_drivers {} {
    set stronger [[ord::get_db] findMaster sg13g2_buf_4]
    if {$stronger eq "NULL"} {
        error "no sg13g2_buf_4 in the library"
    }
    set swapped [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {$master in {sg13g2_buf_1 sg13g2_buf_2} && ![dict exists $swapped [$cell getName]]} {
                    $cell swapMaster $stronger
                    dict set swapped [$cell getName] $master
                }
            }
        }
    }
    return $swapped
}

# INCREMENTAL REPAIR
# Cells that are already placed are locked, so only new and resized cells move, and only their nets are routed again.
# A round repairs slew, capacitance and fanout to the limits with the margins of the settings, then setup within the
# windows of the settings and hold, on the routed nets' extraction. A cell that a round inserts has no extracted wire
# in that round (run 19b: a fanout buffer drove 450 um at 1.29 ns of slew into two tag macro inputs).
proc eco_round {round} {
    set block [ord::get_db_block]
    remove_fillers
    set swapped [strengthen_sram_drivers]
    puts "round $round: [dict size $swapped] SRAM input drivers given the drive of a sg13g2_buf_4"
    set locked {}
    set masters [dict create]
    foreach inst [$block getInsts] {
        # A swapped driver counts as changed, so that its nets are routed again, and stays free to be legalized.
        if {[dict exists $swapped [$inst getName]]} {
            dict set masters [$inst getName] [dict get $swapped [$inst getName]]
            continue
        }
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set parked [park_diodes]
    puts "round $round: [llength $parked] antenna diodes off their nets during repair_design"
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    unpark_diodes $parked
    if {$::setup_slack < 0 && $::setup_slack > -$::eco_setup_window} {
        repair_timing -setup -repair_tns 100
    } elseif {$::setup_slack < 0 && $::setup_slack > -$::eco_sizing_window} {
        repair_timing -setup -sequence sizeup,swap -repair_tns 100
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    if {$::hold_slack < 0} {
        repair_timing -hold -hold_margin $::hold_margin -setup_margin $::eco_hold_delay_setup_room
        puts "round $round: [hold_delay_cells] hold delay cells"
    }
    # Cells that repair resized in place are freed before legalization: locked, a wider cell stayed on its
    # neighbours, and the router stopped on a pin without access (DRT-1231, run 25c).
    foreach inst $locked {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on new or resized cells lose their wires, so that the router takes them from the new guides.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round touched [dict size $touched] nets"
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $::env(OUT_DIR)/reports/eco_drc.rpt -droute_end_iter $::droute_end_iter -verbose 1
    return [dict size $touched]
}

file mkdir $::env(OUT_DIR)/reports
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set_thread_count $route_thread_count
set eco_delay_count 0
routed_parasitics 10_route.odb routed.spef
routed_slack
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(OUT_DIR)/reports/routed_paths.txt
if {$setup_slack <= -$eco_setup_window} {
    puts "setup misses by more than $eco_setup_window ns and is left to the RTL"
}

# The first round runs whatever the routed slack shows. Further rounds, up to eco_rounds, run on the routed wires
# of the round before only where a miss is left.
if {$eco_repairs} {
    eco_round 1
    for {set round 2} {$round <= $eco_rounds} {incr round} {
        write_db $::env(OUT_DIR)/reports/eco_round.odb
        routed_parasitics reports/eco_round.odb eco_round.spef
        routed_slack
        if {$hold_slack >= 0 && $rule_misses == 0} break
        eco_round $round
    }
    file delete $::env(OUT_DIR)/reports/eco_round.odb
    check_antennas -report_file $::env(OUT_DIR)/reports/antenna_eco.rpt
}

# ANTENNAS AND ROUTER REPAIR
# The router's wires can break the antenna ratio where global routing did not, so diodes go in on the routed
# database and only their nets are routed again, up to three rounds.
proc antenna_rounds {} {
    set rounds 0
    while {[check_antennas -report_file $::env(OUT_DIR)/reports/antenna_eco.rpt] > 0 && $rounds < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::antenna_ratio_margin
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route \
            -output_drc $::env(OUT_DIR)/reports/eco_drc.rpt -droute_end_iter $::droute_end_iter -verbose 1
        incr rounds
    }
}

# The last reroute can stop at its iteration limit with violations left (run f20c: 296 after the antenna rounds,
# with shorts that LVS saw), so the router runs again until none are left. Run f20d kept one Metal4 short through
# three such rounds, so the nets of each violation lose their wires first and are routed again from their guides.
# The report escapes brackets as the database's names do, so a name is looked up as written and then without its
# escapes (run 28: a clock net under u_rspq.g_slot[4] was not found, and its short stayed through three rounds).
proc router_violations {} {
    set report [open $::env(OUT_DIR)/reports/eco_drc.rpt]
    set text [read $report]
    close $report
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend nets $name
        }
    }
    return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets]]
}

proc router_repair {} {
    set block [ord::get_db_block]
    set rounds 0
    lassign [router_violations] count nets
    while {$count > 0 && $rounds < $::eco_router_rounds} {
        set ripped 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                puts "router repair: no net $name"
                continue
            }
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        puts "router repair round [incr rounds]: $count violations, $ripped nets routed again"
        detailed_route \
            -output_drc $::env(OUT_DIR)/reports/eco_drc.rpt -droute_end_iter $::droute_end_iter -verbose 1
        lassign [router_violations] count nets
    }
    return $count
}

# A net that the router repair routes again can break the antenna ratio once more (run 28: the ratio 309 on
# Metal4 of a net of a repaired short), so antennas and router repair alternate until both are clean, twice at most.
for {set pass 1} {$pass <= 2} {incr pass} {
    antenna_rounds
    set count [router_repair]
    set antennas [check_antennas -report_file $::env(OUT_DIR)/reports/antenna_eco.rpt]
    puts "pass $pass: router violations left: $count, antenna violations left: $antennas"
    if {$antennas == 0} break
}

# NET NAMES
# Databases from before the tree's fix named each SRAM clock tap net after its buffer, which the Verilog netlist
# can't hold. Such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# FINAL VIEWS
file mkdir $::env(OUT_DIR)/final
write_db $::env(OUT_DIR)/final/rac.odb
write_def $::env(OUT_DIR)/final/rac.def
write_verilog $::env(OUT_DIR)/final/rac.v

# REPORT
routed_parasitics final/rac.odb final.spef
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/stage_report.tcl
stage_report final

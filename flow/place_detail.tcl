source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/5_global_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# TIE CELLS
# One tie cell for each pin took about 5% of the cell area (run 13b), mostly on the resets of flops without one. Pins
# whose ties lie in one square of tie_share_bin um now share a tie, up to the fanout limit.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ties_before 0
set ties_after 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        incr ties_before
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {int($x / ($tie_share_bin * $micron))}] [expr {int($y / ($tie_share_bin * $micron))}]" \
            [list $inst $net]
    }
    dict for {bin ties} $bins {
        set kept_net ""
        set count 0
        foreach tie $ties {
            lassign $tie inst net
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {$kept_net eq "" || $count + [llength $loads] > $tie_max_fanout} {
                set kept_net $net
                set count [llength $loads]
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $kept_net
            }
            incr count [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr ties_after
    }
}
puts "tie cells: $ties_before before sharing, $ties_after after"

# REPAIR
# Repair treats scan_en and test_mode as live nets so that their fanout trees get buffered. The modes hold them constant only at sign-off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
buffer_ports

# Timing-driven global placement has already buffered the high fanout nets, so gain buffering here only added area
# (run 10). Repair works to the flow's tighter transition and wire length.
set_max_transition $repair_max_transition [current_design]
repair_design -max_wire_length $repair_max_wire_length

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/6_detail_place.odb

# SCAN CHAINS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

proc scan_flop_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] of [[$inst getMaster] getName] has no pin $name"
    }
    return $iterm
}

# The first stage of a reset synchronizer takes its D straight from the reset port, and a chain must not end on it.
proc first_stage {inst} {
    set net [[scan_flop_pin $inst D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n cfg_rst_n}} {
            return 1
        }
    }
    return 0
}

# A chain's first flop takes its scan_in port and its last one drives its scan_out port, so both count as port
# registers and must be clocked near the tree's mean. The bank command registers are clocked about 1.2 ns late on
# purpose (flow stage cts, bank command skew), and run 19b's chain 0 ended on g_bank[0].u_bank.din_issue[50], whose
# port skew was 0.80 ns against 0.5. The nearest flop in the walk that may end a chain takes the end instead.
proc chain_end_ok {inst end} {
    # Database names escape their brackets.
    if {[regexp {^g_bank\[\d\]\.u_bank\.\w+_issue} [string map {\\ {}} [$inst getName]]]} {
        return 0
    }
    return [expr {$end eq "first" || ![first_stage $inst]}]
}

proc chain_ends {order} {
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[chain_end_ok [lindex $order $last] last]} break
    }
    if {$last < 0} {
        error "no flop of the chain may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    for {set first 0} {$first < [llength $order] - 1} {incr first} {
        if {[chain_end_ok [lindex $order $first] first]} break
    }
    return [concat [list [lindex $order $first]] [lreplace $order $first $first]]
}

# The bank command registers are clocked about 1.2 ns after the others (flow stage cts, bank command skew), so a
# step of a chain from another register into one of them needs that much hold delay in the shift mode: 534 of run
# 23's 936 hold chains on scan inputs ended on them. A chain takes each bank's command registers as one run, where
# its walk first meets them, so that it enters them once. From run 25's power grid, the tree stage then left 1,077
# hold cells (17,660 um2) against 2,137 (34,969 um2), with the same setup slack (run 25b).
proc command_bank {inst} {
    if {[regexp {^g_bank\[(\d)\]\.u_bank\.\w+_issue} [string map {\\ {}} [$inst getName]] -> bank]} {
        return $bank
    }
    return ""
}

proc group_command_registers {order} {
    set groups [dict create]
    foreach inst $order {
        set bank [command_bank $inst]
        if {$bank ne ""} {
            dict lappend groups $bank $inst
        }
    }
    set grouped {}
    set done {}
    foreach inst $order {
        set bank [command_bank $inst]
        if {$bank eq ""} {
            lappend grouped $inst
        } elseif {$bank ni $done} {
            lappend grouped {*}[dict get $groups $bank]
            lappend done $bank
        }
    }
    if {[llength $grouped] != [llength $order]} {
        error "grouping the command registers changed the chain's length"
    }
    return $grouped
}

proc serpentine {insts band_height} {
    global micron
    set rows {}
    foreach inst $insts {
        set box [$inst getBBox]
        set band [expr {int([$box yMin] / ($band_height * $micron))}]
        lappend rows [list $band [$box xMin] $inst]
    }
    set ordered {}
    set forward 1
    set current ""
    set line {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        if {[lindex $entry 0] ne $current && $line ne ""} {
            lappend ordered {*}[expr {$forward ? $line : [lreverse $line]}]
            set forward [expr {!$forward}]
            set line {}
        }
        set current [lindex $entry 0]
        lappend line [lindex $entry 2]
    }
    lappend ordered {*}[expr {$forward ? $line : [lreverse $line]}]
    return $ordered
}

# Chains 0 to 6 take the clk flops and chain 7 the cfg_clk flops, because a chain that mixes clocks needs a lockup latch.
set domains [dict create clk {0 1 2 3 4 5 6} cfg_clk {7}]
set chain_report [open $::env(OUT_DIR)/scan_chains.txt w]
dict for {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] ni $scan_masters} {
            error "[$inst getName] is clocked by $clock but is no scan flop"
        }
        lappend flops [list [[$inst getBBox] xMin] $inst]
    }
    # Each chain takes a band of flops by x and walks it in a serpentine.
    set flops [lsort -integer -index 0 $flops]
    set count [llength $chains]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set band {}
        foreach entry [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] {
            lappend band [lindex $entry 1]
        }
        set order [group_command_registers [serpentine $band 40.0]]
        set order [chain_ends $order]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        foreach inst $order {
            [scan_flop_pin $inst SCE] connect $scan_en_net
            [scan_flop_pin $inst SCD] connect $previous
            set previous [[scan_flop_pin $inst Q] getNet]
            if {$previous eq "NULL"} {
                error "[$inst getName] drives no net from Q"
            }
        }

        # The RTL ties scan_out low. The tie goes, and the last flop's Q drives the port.
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set sinks 0
            set drivers {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr sinks }
            }
            if {$sinks == 0} {
                foreach driver $drivers {
                    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                        error "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
                    }
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $old
            }
        }
        $scan_out connect $previous
        puts $chain_report "chain $chain $clock [llength $order] [join [lmap inst $order {$inst getName}] { }]"
        puts [format "scan chain %d on %s: %d flops" $chain $clock [llength $order]]
    }
}
close $chain_report

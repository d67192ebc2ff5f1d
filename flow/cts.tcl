source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
read_db $::env(OUT_DIR)/6_1_place_repair.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAMs leave the clock while the register tree is built, because the tree builder would balance them with the flops.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "[$inst getName] A_CLK is not on clk"
    }
    $pin disconnect
    set lead [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? $bank_clock_lead : $tag_clock_lead}]
    lappend sram_pins [list $inst $pin $lead]
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The tree builder leaves its buffers unlegalized, and put 44 of them up to 48 um outside the die, beyond the core's
# south and west edges (run f23), where insert_buffer refuses a location. Locations are therefore held to the core.
proc pin_location {iterm} {
    global micron
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# REGISTER TREES
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The tree builder drives all clusters of a small gated tree from its root buffer, 16 on the bank clocks (run 13b),
# against the fanout limit of 8. Such loads are split along x into groups of at most 8, each behind a buffer.
set split 0
set pending [$block getNets]
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $cts_cluster_size} continue
        set master [[$driver getMaster] getName]
        if {![string match clkbuf_* [$driver getName]] && ![string match sg13g2_*lgcp* $master]} continue
        set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set placed [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [pin_location $iterm] 0]}]]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set group [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 0}]
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [pin_location $iterm] pin_x pin_y
                set x [expr {$x + $pin_x / [llength $group]}]
                set y [expr {$y + $pin_y / [llength $group]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {iterm_pin $iterm}] \
                -location [list $x $y] -buffer_name clock_fanout_$split -net_name clock_fanout_${split}_net
            incr split
        }
        lappend next $net
    }
    set pending $next
}
puts "clock fanout: $split buffers"

# LEAF WIRES
# A leaf buffer 250 um from its six registers gave them 205 ps of clock slew at typical (run 13b), and the gated
# write-back clock of a bank reached four registers spread over 2,000 um (run 14). The registers of such a leaf are
# binned in squares of half the span limit, and each bin gets a buffer at its registers, so the long wires are driven
# by the tree buffer. repair_clock_nets at 250 um had put 491 buffers into the trunks instead and spread the register
# arrivals from 0.5 to 1.9 ns (run 14).
set leaf_buffers 0
set bin_size [expr {$clock_leaf_span / 2.0}]
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || ![llength $loads]} continue
    if {[lsearch -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] sg13g2_buf_*] >= 0} continue
    lassign [pin_location $driver] low_x low_y
    set high_x $low_x
    set high_y $low_y
    set bins [dict create]
    foreach iterm $loads {
        lassign [pin_location $iterm] pin_x pin_y
        set low_x [expr {min($low_x, $pin_x)}]
        set high_x [expr {max($high_x, $pin_x)}]
        set low_y [expr {min($low_y, $pin_y)}]
        set high_y [expr {max($high_y, $pin_y)}]
        dict lappend bins "[expr {int($pin_x / $bin_size)}] [expr {int($pin_y / $bin_size)}]" $iterm
    }
    if {$high_x - $low_x + $high_y - $low_y <= $clock_leaf_span} continue
    dict for {bin members} $bins {
        set x 0.0
        set y 0.0
        foreach iterm $members {
            lassign [pin_location $iterm] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $members]}]
            set y [expr {$y + $pin_y / [llength $members]}]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $members {iterm_pin $iterm}] \
            -location [list $x $y] -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_${leaf_buffers}_net
        incr leaf_buffers
    }
}
puts "clock leaves: $leaf_buffers buffers"
estimate_parasitics -placement

# LONG CLOCK WIRES
# A tree buffer drove two leaf buffers 490 and 1,450 um away, and a clock gate's root buffer two gates 480 um away, which
# gave 450 fF and 291 ps of clock slew at typical (run 16b). Every load of a tree buffer or clock gate that lies more
# than the span limit away gets buffers along the way, one for each span.
set wire_buffers 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inst [$driver getInst]
    if {![regexp {^(clkbuf_|clock_leaf_|clock_fanout_)} [$inst getName]]
            && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    lassign [pin_location $driver] driver_x driver_y
    foreach iterm $loads {
        lassign [pin_location $iterm] load_x load_y
        set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        set segments [expr {int(ceil($distance / $clock_leaf_span))}]
        for {set step 1} {$step < $segments} {incr step} {
            set x [expr {$driver_x + ($load_x - $driver_x) * $step / double($segments)}]
            set y [expr {$driver_y + ($load_y - $driver_y) * $step / double($segments)}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [iterm_pin $iterm] -location [list $x $y] \
                -buffer_name clock_wire_$wire_buffers -net_name clock_wire_${wire_buffers}_net
            incr wire_buffers
        }
    }
}
puts "long clock wires: $wire_buffers buffers"

# CLOCK PORT
# The clk port at the west edge reached the tree's root buffer over about 1,700 um of wire, 0.4 pF and 1.5 ns of
# slew (run 18), so that wire gets buffers along the way too. The register tree and the gated trees had a chain each
# from the port, so their paths shared only the port and the derate on about 1 ns of chain was never credited back
# (run 21). One trunk now runs from the port to the tree root nearest it, and the tree builder's delay buffers ahead
# of each root move to the trunk's end.
proc chain_root {iterm} {
    set chain {}
    set inst [$iterm getInst]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set loads {}
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} break
        lappend chain $inst
        set inst [[lindex $loads 0] getInst]
    }
    return [list $chain $inst]
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
set port_loads [[[$block findBTerm clk] getNet] getITerms]
set trunk_end ""
foreach iterm $port_loads {
    lassign [chain_root $iterm] chain root
    lassign [$root getLocation] x y
    set distance [expr {abs($x / double($micron) - $port_x) + abs($y / double($micron) - $port_y)}]
    if {$trunk_end eq "" || $distance < [lindex $trunk_end 0]} {
        set trunk_end [list $distance [expr {$x / double($micron) - 20}] [expr {$y / double($micron)}]]
    }
}
lassign $trunk_end distance trunk_x trunk_y
set moved 0
foreach iterm $port_loads {
    foreach inst [lindex [chain_root $iterm] 0] {
        $inst setLocation [expr {round(($trunk_x - 10 - 8 * $moved) * $micron)}] [expr {round($trunk_y * $micron)}]
        incr moved
    }
}
set segments [expr {int(ceil($distance / $clock_leaf_span))}]
set port_buffers 0
for {set step 1} {$step <= $segments} {incr step} {
    set x [expr {$port_x + 10 + ($trunk_x - $port_x - 10) * $step / double($segments)}]
    set y [expr {$port_y + ($trunk_y - $port_y) * $step / double($segments)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $port_loads {iterm_pin $iterm}] -location [list $x $y] \
        -buffer_name clock_port_$port_buffers -net_name clock_port_${port_buffers}_net
    incr port_buffers
}
puts [format "clock port: trunk of %d buffers to (%.0f, %.0f), %d delay buffers moved to its end" \
    $port_buffers $trunk_x $trunk_y $moved]
estimate_parasitics -placement

# The tree builder balanced the port's loads on one net. Its own delay buffers start at the port, so the far root
# got six more buffers than they did and clocked its branch 1 ns later (run 19). Each earlier load gets buffers beside
# it until it is within tolerance of the latest.
set latest [tcl::mathfunc::max {*}[lmap iterm $port_loads {clock_arrival [iterm_pin $iterm] clk slow}]]
set balance_buffers 0
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $micron}]
foreach iterm $port_loads {
    lassign [pin_location $iterm] load_x load_y
    set direction [expr {$load_x < $die_middle ? 5.76 : -5.76}]
    set step 0
    while 1 {
        set gap [expr {$latest - [clock_arrival [iterm_pin $iterm] clk slow]}]
        if {$gap < $clock_balance_tolerance} break
        if {$step >= 40} {
            error [format "%s is still %.3f ns ahead of the latest port load" [[$iterm getInst] getName] $gap]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [iterm_pin $iterm] \
            -location [list [expr {$load_x + $direction * ($step + 1)}] $load_y] \
            -buffer_name clock_port_balance_$balance_buffers -net_name clock_port_balance_${balance_buffers}_net
        estimate_parasitics -placement
        incr balance_buffers
        incr step
    }
}
puts "clock port: $balance_buffers buffers to balance the loads"

# GATED BRANCHES
# The tree builder gives each clock gate's registers a shallower tree of their own, which clocked them 0.35 ns ahead of
# the ungated registers at the slow corner (3.55 against 3.90 ns, run 18), and the worst setup paths ran from ungated
# registers into gated tracker entries. Buffers ahead of each gate's clock pin bring its registers to the mean of the
# ungated ones. The bank command gates are left alone, since they are clocked late on purpose below.
proc clock_sinks {net} {
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend todo $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list $inst $iterm]
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set times [lmap iterm $iterms {clock_arrival [iterm_pin $iterm] clk slow}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gates {}
set ungated {}
foreach sink [clock_sinks [[$block findBTerm clk] getNet]] {
    lassign $sink inst iterm
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        if {![regexp {u_bank\.u_(access|write)_gate} [$inst getName]]} {
            lappend gates $inst
        }
    } else {
        lappend ungated $iterm
    }
}
set target [mean_arrival $ungated]
set gate_registers [dict create]
foreach gate $gates {
    set registers [lmap sink [clock_sinks [[$gate findITerm GCLK] getNet]] {lindex $sink 1}]
    if {[llength $registers]} {
        dict set gate_registers [$gate getName] [list $gate $registers]
    }
}
set balance_buffers 0
set step_delay 0.09
for {set round 0} {$round < 5} {incr round} {
    set added 0
    dict for {name entry} $gate_registers {
        lassign $entry gate registers
        set gap [expr {$target - [mean_arrival $registers]}]
        if {$gap < $clock_balance_tolerance} continue
        set count [expr {max(1, int(round($gap / $step_delay)))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [iterm_pin [$gate findITerm CLK]] \
                -buffer_name gate_balance_$balance_buffers -net_name gate_balance_${balance_buffers}_net
            incr balance_buffers
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}
set late 0.0
set early 0.0
dict for {name entry} $gate_registers {
    lassign $entry gate registers
    set gap [expr {[mean_arrival $registers] - $target}]
    set late [expr {max($late, $gap)}]
    set early [expr {min($early, $gap)}]
}
puts [format "gated branches: %d buffers, %d gates from %.3f to %+.3f ns of the ungated mean %.3f ns" \
    $balance_buffers [dict size $gate_registers] $early $late $target]

# BANK COMMAND SKEW
# The bank command registers take the C2 decision across half the die and drive only their SRAM, which had 3.2 ns of
# setup slack after them in run 13b. Delay cells ahead of their clock pins, and ahead of the clock gates of the
# address, byte-enable and write-data registers, move that slack to the decision.
set skew_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\\[\d\\\]\.u_bank\.(read_issue|write_issue|u_access_gate\.u_gate|u_write_gate\.u_gate)} \
            [$inst getName]]} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            error "[$inst getName] has no CLK pin"
        }
        lappend skew_pins $pin
    }
}
if {[llength $skew_pins] != 32} {
    error "expected 32 bank command clock pins, found [llength $skew_pins]"
}
# In the shift mode rst_n reaches every register's reset, so the read and write issue registers count as port
# registers there, and with two delay cells they were clocked 1.33 ns after the mean against sign-off's port skew
# limit of 1.2 ns (run 25). They take fewer: their setup slack was 0.77 ns with two, and their reset delay cell then
# lags their clock less, which their removal check in the shift mode needs (-6.7 ps on run 25).
set skew_cells 0
foreach pin $skew_pins {
    set cells $bank_command_delay_cells
    if {[regexp {\.(read_issue|write_issue)} [[$pin getInst] getName]]} {
        set cells $bank_issue_delay_cells
    }
    for {set step 0} {$step < $cells} {incr step} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [iterm_pin $pin] \
            -buffer_name bank_command_skew_$skew_cells -net_name bank_command_skew_${skew_cells}_net
        incr skew_cells
    }
}

# The read and write issue registers take their reset as late as their clock, or rst_n, which reaches them directly
# in the shift mode, misses removal (-0.24 ns on run 18c's banks 2 and 3, next to the reset pin).
set reset_cells 0
foreach pin $skew_pins {
    set reset_pin [[$pin getInst] findITerm RESET_B]
    if {$reset_pin eq "NULL"} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [iterm_pin $reset_pin] \
        -buffer_name bank_reset_delay_$reset_cells -net_name bank_reset_delay_${reset_cells}_net
    incr reset_cells
}
if {$reset_cells != 16} {
    error "expected 16 bank command reset pins, found $reset_cells"
}
estimate_parasitics -placement
puts "bank command skew: $skew_cells delay cells, $reset_cells on resets"

# CLOCK TAPS
# Taps are the nets of the ungated clk tree whose drivers still have room under the fanout limit of 8.
proc tree_taps {} {
    set taps {}
    set todo [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend todo $output
            }
        }
        set driver [lsearch -inline -exact -index 0 [lmap iterm [$net getITerms] {
            list [$iterm isOutputSignal] $iterm}] 1]
        if {$driver ne "" && $loads < 8} {
            lappend taps [list $net [lindex $driver 1]]
        }
    }
    return $taps
}

set mean [lindex [register_arrivals clk slow] 0]
set taps [tree_taps]
set tap_times [dict create]
set tap_loads [dict create]
foreach tap $taps {
    lassign $tap net driver
    dict set tap_times [$net getName] [clock_arrival [iterm_pin $driver] clk slow]
    dict set tap_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}

# One buffer sits at the tap's driver and one beside the pin, so that the long wire between them neither loads the
# tap nor slows the pin's edge. The pin is moved to an earlier or a later tap until it is clocked within tolerance of
# its target. The delay from tap to pin is that of the buffers and a delay per um of wire, which is refitted after
# every try. The pin must be unconnected, and the proc returns its arrival less the target.
set tap_buffer sg13g2_buf_8
set buffer_delay 0.25
proc hang_from_tap {pin target buffer_name} {
    global block micron taps tap_times tap_loads tap_buffer buffer_delay clock_lead_tolerance
    lassign [pin_location $pin] pin_x pin_y
    set wire_delay 0.0003
    set tried {}
    set closest ""
    for {set round 0} {$round <= 8} {incr round} {
        set best ""
        foreach tap $taps {
            lassign $tap net driver
            set tap_name [$net getName]
            if {$tap_name in $tried || [dict get $tap_loads $tap_name] >= 8} continue
            lassign [pin_location $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set error [expr {abs([dict get $tap_times $tap_name] + $buffer_delay + $wire_delay * $distance - $target)
                + 0.0001 * $distance}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $driver $distance]
            }
        }
        if {$round == 8} {
            # No tap came within tolerance, so the pin goes back to the closest one.
            set best [lrange $closest 1 end]
        }
        if {$best eq ""} {
            error "no clock tap left for $buffer_name"
        }
        lassign $best error net driver distance
        lappend tried [$net getName]
        if {[$pin getNet] ne "NULL"} {
            set old_tap [[[$block findInst ${buffer_name}_tap] findITerm A] getNet]
            dict incr tap_loads [$old_tap getName] -1
            foreach suffix {_tap ""} {
                odb::dbInst_destroy [$block findInst $buffer_name$suffix]
                odb::dbNet_destroy [$block findNet ${buffer_name}${suffix}_net]
            }
        }
        set input $net
        foreach suffix {_tap ""} location [list [pin_location $driver] [list $pin_x $pin_y]] {
            lassign $location x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $buffer_name$suffix]
            $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $buffer setPlacementStatus PLACED
            # A net may not share its buffer's name, because the Verilog netlist then declares one name twice.
            set output [odb::dbNet_create $block ${buffer_name}${suffix}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            set input $output
        }
        $pin connect $output
        dict incr tap_loads [$net getName]
        estimate_parasitics -placement
        set arrival [clock_arrival [iterm_pin $pin] clk slow]
        set tap_time [dict get $tap_times [$net getName]]
        set wire_delay [expr {max(0.0001, ($arrival - $tap_time - $buffer_delay) / max($distance, 50.0))}]
        set miss [expr {$arrival - $target}]
        puts [format "%-40s tap %-26s at %.3f ns, %4.0f um away, %+.3f ns from target" \
            $buffer_name [$net getName] $tap_time $distance $miss]
        if {abs($miss) <= $clock_lead_tolerance} break
        if {$closest eq "" || abs($miss) < abs([lindex $closest 0])} {
            set closest [list $miss 0 $net $driver $distance]
        }
    }
    return $miss
}

# LATE LEAVES
# Leaves far from the tree's last level came after the mean by up to 0.8 ns through their long-wire buffers, the reset
# synchronizers and the statistics counters at the west edge among them (run 18). The buffer of each ungated leaf
# whose registers are later than the tolerance is hung from a tap that clocks them at the mean.
set leaf_nets {}
set todo [list [[$block findBTerm clk] getNet]]
while {[llength $todo]} {
    set todo [lassign $todo net]
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend todo $output
            }
            incr others
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp* $master]} {
            lappend registers $iterm
        } else {
            incr others
        }
    }
    if {[llength $registers] && !$others} {
        lappend leaf_nets [list $net $registers]
    }
}
set late_leaves 0
foreach entry $leaf_nets {
    lassign $entry net registers
    set late [expr {[mean_arrival $registers] - $mean}]
    if {$late <= $clock_late_tolerance} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    set leaf_delay [expr {$late + $mean - [clock_arrival [iterm_pin $input] clk slow]}]
    set upstream [$input getNet]
    $input disconnect
    # Buffers that drove only this leaf go.
    while {[llength [$upstream getITerms]] == 1 && ![llength [$upstream getBTerms]]} {
        set dead [[lindex [$upstream getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$dead getMaster] getName]]} break
        set next [[$dead findITerm A] getNet]
        set taps [lmap tap $taps {expr {[lindex $tap 0] eq $upstream ? [continue] : $tap}}]
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $upstream
        set upstream $next
    }
    set miss [hang_from_tap $input [expr {$mean - $leaf_delay}] late_leaf_$late_leaves]
    puts [format "%-40s %d registers %.3f ns late, now %+.3f" [$net getName] [llength $registers] $late $miss]
    incr late_leaves
}
puts "late leaves: $late_leaves hung from taps"

# USEFUL SKEW
# The tracker entries' valid and arrived masks missed setup by up to 1.09 ns on run 21's final layout, while the paths
# that they launch had 1.0 to 1.4 ns in hand and their hold 0.25 ns. Delay cells ahead of such a leaf's buffer clock
# its registers later, one cell a round, while the leaf's worst launch slack stays above its worst capture slack
# after the step, and hold at its D pins keeps the margin at every corner. Slack fell by about 0.6 ns from the tree
# to the global routes on run 21, so a leaf is skewed until its capture slack here reaches that.
proc leaf_slacks {registers} {
    set capture 1e9
    set launch 1e9
    set hold 1e9
    foreach iterm $registers {
        set inst [[$iterm getInst] getName]
        foreach {pin property} {D slack_max Q slack_max D slack_min} {
            set slack [get_property [get_pins -quiet "$inst/$pin"] $property]
            if {$slack eq "" || $slack eq "INF"} continue
            switch $pin$property {
                Dslack_max {set capture [expr {min($capture, $slack)}]}
                Qslack_max {set launch [expr {min($launch, $slack)}]}
                Dslack_min {set hold [expr {min($hold, $slack)}]}
            }
        }
    }
    return [list $capture $launch $hold]
}

# Registers on port paths must stay within the port window round the mean arrival, so their leaves take no skew
# (run 24: three cells ahead of a leaf of u_updq.dirty_ways took it 0.57 ns from the mean at sign-off).
set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
        dict set port_registers [get_full_name $cell] 1
    }
}
set port_leaves 0
set skew_nets {}
foreach entry $leaf_nets {
    lassign $entry net registers
    set register_names [lmap iterm $registers {get_full_name [get_cells -of_objects [iterm_pin $iterm]]}]
    if {[llength [lmap name $register_names {expr {[dict exists $port_registers $name] ? $name : [continue]}}]]} {
        incr port_leaves
        continue
    }
    lappend skew_nets $entry
}
puts "useful skew: [dict size $port_registers] port registers, [llength $skew_nets] leaves free, $port_leaves leaves kept"

set skew_leaves [dict create]
set skew_cells 0
for {set round 0} {$round < $useful_skew_steps} {incr round} {
    set added {}
    foreach entry $skew_nets {
        lassign $entry net registers
        set name [$net getName]
        if {[dict exists $skew_leaves $name] && [lindex [dict get $skew_leaves $name] 1]} continue
        lassign [leaf_slacks $registers] capture launch hold
        if {$capture >= $useful_skew_capture || $launch - $useful_skew_step < $capture + $useful_skew_step} continue
        if {$hold < 2 * $hold_margin} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        insert_buffer -buffer_cell $useful_skew_cell -load_pins [iterm_pin [$driver findITerm A]] \
            -buffer_name useful_skew_$skew_cells -net_name useful_skew_${skew_cells}_net
        set cells [expr {[dict exists $skew_leaves $name] ? [lindex [dict get $skew_leaves $name] 0] : 0}]
        dict set skew_leaves $name [list [incr cells] 0 $registers $driver]
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend added [list $name [$iterm getInst]]
            }
        }
        incr skew_cells
    }
    if {![llength $added]} break
    estimate_parasitics -placement

    # A step that takes hold at a D pin under the margin at any corner is undone, and the leaf keeps its cells.
    set undone 0
    foreach entry $added {
        lassign $entry name cell
        lassign [dict get $skew_leaves $name] cells frozen registers driver
        set hold [lindex [leaf_slacks $registers] 2]
        if {$hold >= $hold_margin} continue
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        [$driver findITerm A] connect $input
        dict set skew_leaves $name [list [expr {$cells - 1}] 1 $registers $driver]
        incr undone
    }
    if {$undone} {
        estimate_parasitics -placement
    }
    puts "useful skew round $round: [llength $added] cells, $undone undone for hold"
}
set skewed 0
set skew_total 0
dict for {name entry} $skew_leaves {
    set cells [lindex $entry 0]
    if {!$cells} continue
    incr skewed
    incr skew_total $cells
    lassign [leaf_slacks [lindex $entry 2]] capture launch hold
    puts [format "useful skew %-32s %d cells, capture %+.3f launch %+.3f hold %+.3f ns" $name $cells $capture $launch $hold]
}

# A clock gate whose registers launch the worst paths gives up its balance buffers one a round, while their capture
# slack stays above their launch slack after the step (run 22b: the look gate's tag words into the tracker entries).
set early_gates 0
for {set round 0} {$round < $useful_skew_steps} {incr round} {
    set removed 0
    dict for {name entry} $gate_registers {
        lassign $entry gate registers
        set upstream [[$gate findITerm CLK] getNet]
        set balance ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal] && [string match gate_balance_* [[$iterm getInst] getName]]} {
                set balance [$iterm getInst]
            }
        }
        if {$balance eq ""} continue
        # A balance net that is also the tap of a late leaf keeps its buffer: removing it left the late leaves' tap
        # buffers undriven and 80 registers without a clock (run 27).
        if {[llength [$upstream getITerms]] > 2 || [llength [$upstream getBTerms]]} continue
        lassign [leaf_slacks $registers] capture launch hold
        if {$launch >= $useful_skew_capture || $capture - $step_delay < $launch + $step_delay} continue
        set input [[$balance findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        set taps [lmap tap $taps {expr {[lindex $tap 0] eq $upstream ? [continue] : $tap}}]
        odb::dbInst_destroy $balance
        odb::dbNet_destroy $upstream
        [$gate findITerm CLK] connect $input
        incr removed
    }
    if {!$removed} break
    incr early_gates $removed
    estimate_parasitics -placement
}
puts "useful skew: $early_gates balance buffers taken from clock gates"

# Skewed leaves are no taps for the SRAMs and the reset synchronizer.
set taps [lmap tap $taps {expr {[dict exists $skew_leaves [[lindex $tap 0] getName]] ? [continue] : $tap}}]
puts [format "useful skew: %d cells on %d leaves, register mean %.3f ns, was %.3f" \
    $skew_total $skewed [lindex [register_arrivals clk slow] 0] $mean]

# SRAM CLOCK TAPS
foreach entry $sram_pins {
    lassign $entry inst pin lead
    set name [$inst getName]
    set miss [hang_from_tap $pin [expr {$mean - $lead}] "sram_clock_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    if {abs($miss) > $clock_lead_limit} {
        error [format "%s leads by %.3f ns, not %.2f" $name [expr {$lead - $miss}] $lead]
    }
}

# RESET SYNCHRONIZER LEAD
# rst_n is the data of the core reset synchronizer's first stage, timed from the mean clock arrival with no minimum
# delay in the shift mode. The stage was clocked after the mean, and its hold missed by 0.047 ns at the fast corner
# once the ECO had used the path's setup slack (run f20). It is clocked ahead of the mean instead, and hold repair
# pads the short path to the second stage.
set meta_pins {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[string match {u_core_reset.meta*} [$inst getName]] && $pin ne "NULL"} {
        lappend meta_pins $pin
    }
}
if {[llength $meta_pins] != 1} {
    error "expected one first stage of u_core_reset, found [llength $meta_pins]"
}
set meta_pin [lindex $meta_pins 0]
$meta_pin disconnect
set miss [hang_from_tap $meta_pin [expr {$mean - $reset_sync_lead}] reset_sync_clock]
if {abs($miss) > $clock_lead_limit} {
    error [format "u_core_reset first stage leads by %.3f ns, not %.2f" [expr {$reset_sync_lead - $miss}] $reset_sync_lead]
}

# CFG_CLK BALANCE
# A chain of small buffers ahead of the cfg_clk tree brings its registers to the mean of clk, so the crossings see no
# tree skew. Buffers follow the tree across corners, where delay cells would leave cfg_clk early at the fast corner.
# Each buffer goes one site pitch further along a row, because legalizing a heap of them lengthens the chain by a
# wire per buffer.
set port_box [[$block findBTerm cfg_clk] getBBox]
set chain_x [expr {[$port_box xMax] / double($micron) + 10}]
set chain_y [expr {[$port_box yMin] / double($micron)}]
set clk_mean [lindex [register_arrivals clk slow] 0]
set step 0
while 1 {
    set gap [expr {$clk_mean - [lindex [register_arrivals cfg_clk slow] 0]}]
    if {$gap < $clock_balance_tolerance} break
    if {$step >= 60} {
        error [format "cfg_clk is still %.3f ns ahead of clk" $gap]
    }
    insert_buffer -net cfg_clk -buffer_cell sg13g2_buf_1 -buffer_name cfg_clk_balance_$step \
        -net_name cfg_clk_balance_$step -location [list [expr {$chain_x + 2.88 * $step}] $chain_y]
    estimate_parasitics -placement
    incr step
}
puts [format "cfg_clk: %d balance buffers, %.3f ns from clk" $step $gap]

# CLOCK GATE PLACEMENT
# A clock gate of the final revision's response queue sat in one bank channel and the root buffer of its tree in the
# next, so its clock wires went round the banks between, and its registers came 1.7 ns late on the global routes
# (run f19). A gate further than the reach from its root buffer is moved beside it ahead of legalization. In the base
# revision every gate lies within 50 um of its root.
proc move_far_gates {} {
    global block micron clock_gate_reach
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set roots {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend roots [$iterm getInst]
            }
        }
        if {[llength $roots] != 1} continue
        lassign [[lindex $roots 0] getLocation] root_x root_y
        lassign [$inst getLocation] gate_x gate_y
        if {abs($root_x - $gate_x) + abs($root_y - $gate_y) <= $clock_gate_reach * $micron} continue
        $inst setLocation $root_x $root_y
        incr moved
    }
    puts "clock gates: $moved moved beside their root buffers"
    return $moved
}
move_far_gates

# LEGALIZE
detailed_placement
if {[move_far_gates]} {
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement

# REPORT
file mkdir $::env(OUT_DIR)/reports
set report [open $::env(OUT_DIR)/reports/clock_tree.txt w]
puts $report [format "%-8s %-6s %9s %9s %9s" clock corner mean_ns min_ns max_ns]
foreach clock {clk cfg_clk} {
    foreach corner $::corners {
        lassign [register_arrivals $clock $corner] mean_time low high
        dict set means $clock $corner $mean_time
        puts $report [format "%-8s %-6s %9.3f %9.3f %9.3f" $clock $corner $mean_time $low $high]
    }
}
foreach clock {clk cfg_clk} {
    puts $report [format "%-8s worst clock pin slew %.0f ps at %s" $clock {*}[register_clock_slew $clock]]
}
puts $report ""
puts $report [format "%-40s %9s %9s %9s" sram lead_slow lead_fast lead_typ]
foreach entry $sram_pins {
    lassign $entry inst pin
    set leads [lmap corner $corners {
        expr {[dict get $means clk $corner] - [clock_arrival [iterm_pin $pin] clk $corner]}}]
    puts $report [format "%-40s %9.3f %9.3f %9.3f" [$inst getName] {*}$leads]
}
close $report
puts [exec cat $::env(OUT_DIR)/reports/clock_tree.txt]

write_db $::env(OUT_DIR)/7_cts.odb

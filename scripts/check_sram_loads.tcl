# The SRAM output tables end at 64 fF, while sign-off holds A_DOUT only to the design limit of 0.3 pF.
set load_limit 64.0 ;# fF
set expected_pins [expr {11 * 64}]

proc finish {passed} {
    puts [expr {$passed ? "SRAM LOADS PASS" : "SRAM LOADS FAIL"}]
    exit [expr {$passed ? 0 : 1}]
}

# INPUTS
set database $::env(OUT_DIR)/final/rac.odb
if {![file isfile $database]} {
    puts "check_sram_loads: $database is missing"
    finish 0
}
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count 1
read_db $database

# SRAM OUTPUTS
set outputs {}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} {
            incr unconnected
            continue
        }
        lappend outputs $pin
    }
}

# LOADS PER CORNER
set passed 1
foreach corner {slow typ fast} {
    set spef $::env(OUT_DIR)/reports/final_$corner.spef
    if {![file isfile $spef]} {
        puts "$corner: $spef is missing"
        set passed 0
        continue
    }
    if {[catch {read_spef -corner $corner $spef} message]} {
        puts "$corner: $spef could not be read: $message"
        set passed 0
        continue
    }
    set scene [sta::find_scene $corner]

    set worst_load -1.0
    set worst_pin ""
    set over 0
    set unannotated 0
    foreach pin $outputs {
        set net [$pin net]
        # A routed net always has wire capacitance, so none at all means that the SPEF did not annotate it.
        if {[$net wire_capacitance $scene max] <= 0.0} {
            incr unannotated
            continue
        }
        set load [expr {[$net capacitance $scene max] * 1e15}]
        if {$load > $load_limit} {
            puts [format "%s: %s drives %.2f fF" $corner [get_full_name $pin] $load]
            incr over
        }
        if {$load > $worst_load} {
            set worst_load $load
            set worst_pin [get_full_name $pin]
        }
    }

    set examined [expr {[llength $outputs] - $unannotated}]
    puts [format "%s: %d pins, worst %.2f fF at %s, %d over %.0f fF" \
        $corner $examined $worst_load $worst_pin $over $load_limit]
    if {$unconnected > 0 || $unannotated > 0} {
        puts "$corner: $unconnected A_DOUT pins have no net and $unannotated nets have no parasitics"
    }
    if {$examined != $expected_pins} {
        puts "$corner: examined $examined A_DOUT pins, expected $expected_pins"
        set passed 0
    }
    if {$over > 0} {
        set passed 0
    }
}

finish $passed

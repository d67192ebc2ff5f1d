# CLOCK ARRIVALS
# Arrivals are the mean of the early and late rising arrival at one corner, in ns, as sign-off takes them.
proc clock_arrival {pin clock corner} {
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no $clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pins of the flops on one clock, without clock gates and macros.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock] || [string match *gcp* [$master getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# {mean min max} of the register arrivals of one clock at one corner.
proc register_arrivals {clock corner} {
    set times [lmap pin [register_clock_pins $clock] {clock_arrival $pin $clock $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Worst rising clock slew in ps over all corners at the register clock pins of one clock, and its pin. Sign-off
# holds the typical corner to 150 ps, and the slow corner's slew is higher.
proc register_clock_slew {clock} {
    sta::worst_slack -max
    set worst 0.0
    set worst_pin ""
    foreach pin [register_clock_pins $clock] {
        set slew [expr {1e12 * [[lindex [$pin vertices] 0] slew rise max]}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

# WIRE ESTIMATES
# Layer and via RC fitted to sign-off's extraction of the routed layout of run 13b (kohm and pF per um, typical).
# The stock values were 0.82 of the extracted capacitance and 0.77 of the resistance, with vias at a tenth. No net is
# routed on Metal1, so it takes Metal2's capacitance and the extraction rules' resistance. Sign-off scales every
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and keeps the resistance.
set layer_rc {
    Metal1 6.875E-04 1.744E-04
    Metal2 4.402E-04 1.744E-04
    Metal3 4.404E-04 1.870E-04
    Metal4 4.367E-04 1.862E-04
    Metal5 4.400E-04 1.968E-04
}
set via_resistance {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3}
set signal_rc {4.398E-04 1.861E-04}
set clock_rc {4.397E-04 1.847E-04}
set corner_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# Every corner must be set, or the corners left out get no wire capacitance.
foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {layer resistance} $via_resistance {
        set_layer_rc -corner $corner -via $layer -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
    set_wire_rc -corner $corner -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}

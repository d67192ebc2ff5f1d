source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $views_thread_count
set views $::env(OUT_DIR)/views
file mkdir $views
read_db $::env(OUT_DIR)/final/rac.odb

# NETLISTS
# Fill, decap, tap and antenna diodes drive nothing, so the logical netlist leaves out every master without an
# output pin. Tie cells drive logic and stay.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set drives 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend physical_only [$master getName]
        }
    }
}
puts "physical-only masters: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/rac.v
write_verilog -include_pwr_gnd $views/rac_physical.v

# ABSTRACT
# Metal1 to Metal5 are covered whole, since the signals use every track between the banks. The TopMetal1 straps
# are the supply pins and the only shapes on that layer, so its obstruction is taken out and the chip reaches the
# straps from TopMetal2.
write_abstract_lef -bloat_occupied_layers $views/rac.lef
set source [open $views/rac.lef]
set text [read $source]
close $source
if {[regsub {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+} $text {\1} text] != 1} {
    error "rac.lef has no TopMetal1 obstruction to take out"
}
set output [open $views/rac.lef w]
puts -nonewline $output $text
close $output

# PARASITICS
# The extraction from its own session is scaled per corner by the unit line, as sign-off does.
source $::env(FLOW_DIR)/rc.tcl
set source [open $::env(OUT_DIR)/reports/views.spef]
set text [read $source]
close $source
foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "views.spef has no capacitance unit of 1 PF"
    }
    set output [open $views/rac_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
}

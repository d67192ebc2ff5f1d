source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/$::env(STAGE_DB)

# A constraint that matches nothing is an error here, though the timer only warns.
# with_output_to_variable drops errors raised inside it, so they are caught and raised again here.
with_output_to_variable sdc_messages { set ::sdc_failed [catch {read_sdc $::env(SDC_FILE)} ::sdc_error] }
puts -nonewline $sdc_messages
if {$sdc_failed} {
    error "$::env(SDC_FILE) does not read: $sdc_error"
}
if {[regexp {WARNING STA-|ERROR} $sdc_messages]} {
    error "$::env(SDC_FILE) has constraints that match nothing or fail"
}

with_output_to_variable setup_messages { set ::setup_failed [catch {check_setup -verbose} ::setup_error] }
if {$setup_failed} {
    error "check_setup fails: $setup_error"
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
    error "check_setup reports problems with $::env(SDC_FILE)"
}
puts "constraints clean: $::env(SDC_FILE)"

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $views_thread_count
set corner $::env(VIEW_CORNER)
set views $::env(OUT_DIR)/views

# LIBRARIES
# One corner a session, because with several loaded write_timing_model gives every corner's model the slow
# clock-to-output. The SRAM views are the run-time copies that libraries.tcl writes.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $platform/lib/[dict get $cell_views $corner].lib
foreach master $macro_masters {
    read_liberty $::env(OUT_DIR)/lib/${master}_[dict get $sram_views $corner].lib
}
read_db $::env(OUT_DIR)/final/rac.odb
read_spef $views/rac_$corner.spef

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, and the parent drives that pin with its
# own tree. It also adds the SDC's output load below every load of its tables. The model is therefore written
# from a copy of the functional SDC whose driving cell leaves out the clocks and which sets no output load.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]\n} $text "\\1\[all_inputs -no_clocks\]\n" text] != 1} {
    error "$::env(SDC_FILE) no longer sets one driving cell on all_inputs"
}
if {[regsub {\nset_load [^\n]*\[all_outputs\]\n} $text "\n" text] != 1} {
    error "$::env(SDC_FILE) no longer sets one load on all_outputs"
}
set model_sdc $::env(OUT_DIR)/reports/views_model_$corner.sdc
set output [open $model_sdc w]
puts -nonewline $output $text
close $output
set ::clock_tree_built 1
read_sdc $model_sdc

# TIMING MODEL
write_timing_model -library_name rac_$corner -cell_name rac $views/rac_$corner.lib

source $::env(FLOW_DIR)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count $thread_count

# CORNERS
# The corners are sign-off's. Setup binds at the slow corner, hold at the fast, and clock slew is judged at typical.
set corners {slow fast typ}
define_corners {*}$corners
set corner_views {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
    typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a pF library, which stops repair_design.
# A run-time copy takes 0.064 pF, the last index of the output tables.
file mkdir $::env(OUT_DIR)/lib
foreach {corner cells sram_view} $corner_views {
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach master $macro_masters {
        set view [open $platform/lib/${master}_$sram_view.lib]
        set text [read $view]
        close $view
        if {[regsub -all {max_capacitance  : "6.4e-14"} $text {max_capacitance  : "0.064"} text] != 1} {
            error "$master $sram_view view no longer has the one max_capacitance of 6.4e-14"
        }
        # Written under a name of its own and renamed, so that a session starting beside it never reads half a file.
        set copy $::env(OUT_DIR)/lib/${master}_$sram_view.lib
        set partial $copy.[pid]
        set view [open $partial w]
        puts -nonewline $view $text
        close $view
        file rename -force $partial $copy
        read_liberty -corner $corner $copy
    }
}

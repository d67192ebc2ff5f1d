source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $views_thread_count
set views $::env(OUT_DIR)/views
read_db $::env(OUT_DIR)/final/rac.odb
foreach corner $corners {
    read_spef -corner $corner $views/rac_$corner.spef
}

# INTERFACE CONSTRAINTS
# The mode's SDC is written back resolved, so the reference register of each port budget is named and the
# file needs nothing of this flow.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)

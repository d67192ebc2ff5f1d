source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

global_placement -density $place_density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $::env(OUT_DIR)/5_global_place.odb

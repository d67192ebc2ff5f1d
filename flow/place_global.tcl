source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/bank_registers.tcl

# Timing-driven placement weights the nets of the worst paths, which run across the die between the towers (run 09).
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

foreach name [dict keys $placed_registers] {
    [$block findInst $name] setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $::env(OUT_DIR)/5_global_place.odb

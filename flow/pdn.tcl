source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/3_scan.odb

# SUPPLY NETS
# The SRAM array supply joins VDD, because the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach TopMetal1 through via stacks. Metal5 straps here would run parallel to the rails and block those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Narrow Metal5 straps cross the SRAMs' upright Metal4 supply pins, because Metal5 is the only signal layer left over a macro.
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MX MY R180} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A turned SRAM's supply pins run across it, so the floorplan puts a VDD and a VSS strap of TopMetal1 over it, and
# via stacks join them to the pins. Metal5 over it stays free for the nets that cross it.
define_pdn_grid -name sram_turned -macro -cells $macro_masters -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/4_pdn.odb

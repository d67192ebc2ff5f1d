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

# CHANNEL MOUTHS
# Every wire into a bank channel crosses the tower's inner edge horizontally on Metal3 or Metal5. A TopMetal1 strap
# just inside it drops a via stack onto each rail, and the stacks took enough of those tracks that global routing
# overflowed in the strap's column (run f27: 35 gcells, all in the VDD strap 13 um into the east channels). The stacks
# within mouth_via_keepout of each tower's inner edge are removed, and the rails there are fed by the straps beyond.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set west_edge -1
set east_edge -1
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    if {[$box xMax] < $core_middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } elseif {$east_edge < 0 || [$box xMin] < $east_edge} {
        set east_edge [$box xMin]
    }
}
if {$west_edge < 0 || $east_edge < 0} {
    error "no bank tower on one side of the core"
}
set keepout [expr {round($mouth_via_keepout * $micron)}]
set mouth_stacks 0
foreach {left right} [list [expr {$west_edge - $keepout}] $west_edge $east_edge [expr {$east_edge + $keepout}]] {
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $left || [$box xMax] > $right} continue
                # The macro grid's own vias over a bank stay.
                set over_macro 0
                foreach macro $macro_boxes {
                    lassign $macro mx1 my1 mx2 my2
                    if {[$box xMax] > $mx1 && [$box xMin] < $mx2 && [$box yMax] > $my1 && [$box yMin] < $my2} {
                        set over_macro 1
                    }
                }
                if {$over_macro} continue
                set layer [$box getTechLayer]
                if {[$box isVia] || ($layer ne "NULL" && [$layer getName] in {Metal2 Metal3 Metal4 Metal5})} {
                    odb::dbSBox_destroy $box
                    incr mouth_stacks
                }
            }
        }
    }
}
puts "channel mouths: $mouth_stacks via and pad shapes removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/4_pdn.odb

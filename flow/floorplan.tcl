source $::env(FLOW_DIR)/libraries.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $::env(OUT_DIR)/synth.v
link_design rac
read_sdc $::env(SDC_FILE)

# OUTLINE
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# The platform's tracks, with Metal1 to Metal5 on the cells' grid of 0.48 um across and 0.42 um up.
set track_file [open $platform/make_tracks.tcl]
foreach line [split [read $track_file] \n] {
    if {[regexp {^make_tracks Metal[1-5] } $line]} {
        regsub -- {-x_pitch \S+} $line {-x_pitch 0.48} line
        regsub -- {-y_pitch \S+} $line {-y_pitch 0.42} line
    }
    if {[string trim $line] ne ""} { eval $line }
}
close $track_file

source $::env(FLOW_DIR)/rc.tcl

# ABC's buffers go now, and repair adds what the placed wires need.
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc put_macro {inst x y orient} {
    global micron site_width row_height core_left core_bottom
    set x [snap $x $site_width $core_left]
    set y [snap $y $row_height $core_bottom]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s %9.2f %8.2f" [$inst getName] $orient $x $y]
}

set banks [dict create]
set tags [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        if {![regexp {bank[^0-9]*([0-7])[^0-9]} $name -> index] || [dict exists $banks $index]} {
            error "bank macro $name has no bank index of its own"
        }
        dict set banks $index $inst
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set roles [regexp -all -inline {u_tag0|u_tag1|u_mask} $name]
        if {[llength $roles] != 1 || [dict exists $tags [lindex $roles 0]]} {
            error "tag macro $name has no role of its own"
        }
        dict set tags [lindex $roles 0] $inst
    }
}
if {[dict size $banks] != 8 || [dict size $tags] != 3} {
    error "found [dict size $banks] bank and [dict size $tags] tag macros, expected 8 and 3"
}

set bank_master [[dict get $banks 0] getMaster]
set macro_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set tag_height [expr {[[[dict get $tags u_tag0] getMaster] getHeight] / double($micron)}]

# Bank towers. Slot 0 is the top bank of a tower. Each pair faces its channel, lower bank mirrored with pins up.
set tower_height [expr {4 * $bank_height + 2 * $bank_channel + 2 * $macro_halo}]
set tower_bottom [expr {$core_bottom + ($core_height - $tower_height) / 2}]
set tower_left [list [expr {$core_left + $west_strip_width + $macro_halo}] \
                     [expr {$core_right - $macro_halo - $macro_width}]]
set slot_offset [list \
    [expr {3 * $bank_height + 2 * $bank_channel + 2 * $macro_halo}] \
    [expr {2 * $bank_height + $bank_channel + 2 * $macro_halo}] \
    [expr {$bank_height + $bank_channel}] \
    0.0]
set slot_orient {R0 MX R0 MX}
dict for {index inst} $banks {
    set tower [expr {$index / 4}]
    set slot [expr {$index % 4}]
    put_macro $inst [lindex $tower_left $tower] [expr {$tower_bottom + [lindex $slot_offset $slot]}] [lindex $slot_orient $slot]
}

# Tag macros in the center column. "facing": a stack at the north edge, T0 pins down and T1 pins up across the tag
# channel, then M pins down. "turned": M alone at the north edge with pins down, and T0 and T1 upright near the towers
# with pins facing the column, so that no logic sits behind a macro (run 15). "edges": T0 and T1 side by side under
# the north pin strip with pins down, and M at the south edge with pins up, so that every tag and mask pin faces the
# core and no net goes round a macro (run 19).
set center_left [expr {[lindex $tower_left 0] + $macro_width + $macro_halo}]
set center_right [expr {[lindex $tower_left 1] - $macro_halo}]
set tag_left [expr {($center_left + $center_right - $macro_width) / 2}]
set tag0_bottom [expr {$core_top - $north_strip_height - $macro_halo - $tag_height}]
set open_left $center_left
set open_right $center_right
switch $tag_arrangement {
    facing {
        set tag1_bottom [expr {$tag0_bottom - $tag_channel - $tag_height}]
        set mask_bottom [expr {$tag1_bottom - 2 * $macro_halo - $tag_height}]
        put_macro [dict get $tags u_tag0] $tag_left $tag0_bottom R0
        put_macro [dict get $tags u_tag1] $tag_left $tag1_bottom MX
        put_macro [dict get $tags u_mask] $tag_left $mask_bottom R0
    }
    turned {
        # Turned, the supply pins run across the macro on Metal4, and only TopMetal1 crosses them. Each upright macro
        # is moved to take one VDD and one VSS strap of the core grid, which alternate every half pitch.
        set strap_step [expr {$top_strap_pitch / 2}]
        set strap_origin [expr {$core_left + $top_strap_pitch / 4}]
        set strap_inset 12.0
        set upright_bottom [expr {$core_top - $macro_halo - $macro_width}]
        set west_x [expr {$center_left + $tag_side_gap + $macro_halo}]
        set strap [expr {ceil(($west_x + $strap_inset - $strap_origin) / $strap_step)}]
        set west_x [expr {$strap_origin + $strap * $strap_step - $strap_inset}]
        set east_x [expr {$center_right - $tag_side_gap - $macro_halo - $tag_height}]
        set strap [expr {floor(($east_x + $strap_inset - $strap_origin) / $strap_step)}]
        set east_x [expr {$strap_origin + $strap * $strap_step - $strap_inset}]
        put_macro [dict get $tags u_tag0] $west_x $upright_bottom R90
        put_macro [dict get $tags u_tag1] $east_x $upright_bottom R270
        put_macro [dict get $tags u_mask] $tag_left $tag0_bottom R0
        set open_left [expr {$west_x + $tag_height + $macro_halo}]
        set open_right [expr {$east_x - $macro_halo}]
    }
    edges {
        # Half a site more keeps the two halos apart after snapping.
        set tag0_left [expr {($center_left + $center_right) / 2 - $macro_width - $macro_halo}]
        put_macro [dict get $tags u_tag0] $tag0_left $tag0_bottom R0
        set tag0_left [expr {[lindex [[dict get $tags u_tag0] getLocation] 0] / double($micron)}]
        set tag1_left [expr {$tag0_left + $macro_width + 2 * $macro_halo + $site_width / 2}]
        put_macro [dict get $tags u_tag1] $tag1_left $tag0_bottom R0
        put_macro [dict get $tags u_mask] $tag_left [expr {$core_bottom + $macro_halo}] MX
    }
    default { error "tag_arrangement $tag_arrangement is neither facing, turned nor edges" }
}

# HALOS
# Rows under the macros and their halos are removed for legalization, and the blockages keep global placement out too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $micron)}]
foreach inst [concat [dict values $banks] [dict values $tags]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PIN ACCESS
# A strip in front of each macro's pin edge stays free of cells, so that its 345 pins can leave on Metal2 and Metal3.
# Without it, global routing overflowed in the gcells along the pin edges of the tag stack and the east tower (run 11).
set keepout [expr {round($pin_keepout * $micron)}]
foreach inst [concat [dict values $banks] [dict values $tags]] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    switch [$inst getOrient] {
        R0 { set top [$box yMin]; set bottom [expr {$bottom - $keepout}] }
        MX { set bottom [$box yMax]; set top [expr {$top + $keepout}] }
        R90 { set left [$box xMax]; set right [expr {$right + $keepout}] }
        R270 { set right [$box xMin]; set left [expr {$left - $keepout}] }
        default { error "macro [$inst getName] has orientation [$inst getOrient] with no pin edge here" }
    }
    odb::dbBlockage_create $block $left $bottom $right $top
}

# NORTH PIN STRIP
# Above the tag row only wires run, from the north pins to the ends of the row. Cells there would pull the port
# logic away from the core, across the tags (run 13).
if {$north_strip_height > 0} {
    set strip_bottom [expr {round(($tag0_bottom + $tag_height + $macro_halo) * $micron)}]
    odb::dbBlockage_create $block [expr {round($center_left * $micron)}] $strip_bottom \
        [expr {round($center_right * $micron)}] [expr {round($core_top * $micron)}]
}

# PINS
# Each edge takes its groups in order, spread evenly over the span that the edge's registers face.
proc edge_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $::placed_ports $name] < 0} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
                if {$bit eq ""} { set bit 0 }
                lappend group [list $base $bit $name]
                lappend ::placed_ports $name
            }
        }
        foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
            lappend found [lindex $entry 2]
        }
    }
    return $found
}

proc spread_pins {ports layer edge from to} {
    global core_margin_y core_top
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set die_top [expr {$core_top + $core_margin_y}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            north { set location [list [snap $along 0.48 0] $die_top]; set size {0.3 1.0} }
            south { set location [list [snap $along 0.48 0] 0]; set size {0.3 1.0} }
            west  { set location [list 0 [snap $along 0.42 0]]; set size {1.0 0.3} }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

set placed_ports {}
set north [edge_ports {pb_req_* pb_rsp_*}]
set south [edge_ports {pe_miss_* pe_wb_* pe_fill_* pe_inv_* pe_ack_*}]
set west [edge_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r* cfg_clk cfg_rst_n clk rst_n test_mode scan_en scan_in* scan_out*}]
set unplaced [expr {[llength [$block getBTerms]] - [llength $placed_ports]}]
if {$unplaced != 0} {
    error "$unplaced ports match no edge"
}
# The north pins take the two spans beside the middle of the column, west half first, as they did with T0 there.
# With M at the south edge, the south pins do the same.
proc spread_pin_pair {ports layer edge} {
    global open_left open_right tag_left macro_width macro_halo pin_keepout
    set half [expr {[llength $ports] / 2}]
    spread_pins [lrange $ports 0 [expr {$half - 1}]] $layer $edge $open_left [expr {$tag_left - $macro_halo - $pin_keepout}]
    spread_pins [lrange $ports $half end] $layer $edge [expr {$tag_left + $macro_width + $macro_halo + $pin_keepout}] \
        $open_right
}
spread_pin_pair $north $pin_layer_north_south north
if {$tag_arrangement eq "edges"} {
    spread_pin_pair $south $pin_layer_north_south south
} else {
    spread_pins $south $pin_layer_north_south south $open_left $open_right
}
# West pins are listed from the top down, AXI first.
spread_pins [lreverse $west] $pin_layer_west west $core_bottom $core_top

write_db $::env(OUT_DIR)/2_floorplan.odb

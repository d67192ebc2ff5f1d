# BANK PIN REGISTERS
# Global placement left a bank's output and writeback registers up to 2,000 um from their macro (run 14b), so the
# registers that a bank pin drives or loads directly are set in rows at the pin edge before global placement and held
# there while the rest is placed around them. Each bank's registers are dealt over the rows nearest its pins, in the
# order of their pins, and each row is packed from the west.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $micron)}]
set row_step [expr {round(3.78 * $micron)}]
set edge_gap [expr {round(($macro_halo + $pin_keepout) * $micron)}]

proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set row_spans [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
}

# The row at y that holds the span from x to right, and its orientation.
proc row_orient {y x right} {
    foreach span [dict get $::row_spans $y] {
        lassign $span left end orient
        if {$left <= $x && $right <= $end} {
            return $orient
        }
    }
    error "no row at y [expr {$y / 1000.0}] holds x [expr {$x / 1000.0}] to [expr {$right / 1000.0}]"
}

set placed_registers {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue

    # REGISTERS ON THE PINS
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![is_register $inst] || [dict exists $placed_registers [$inst getName]]} continue
            if {[$iterm isOutputSignal] ? [$other isOutputSignal] : ![$other isOutputSignal]} continue
            dict set placed_registers [$inst getName] 1
            lappend found [list $pin_x $inst]
        }
    }
    if {[llength $found] == 0} {
        error "no registers found on the pins of [$macro getName]"
    }

    # ROWS AT THE PIN EDGE
    set box [$macro getBBox]
    set width 0
    foreach entry $found {
        incr width [[[lindex $entry 1] getMaster] getWidth]
    }
    set row_count [expr {int(ceil(1.4 * $width / double([$box getDX])))}]
    set rows {}
    set core_bottom_dbu [[$block getCoreArea] yMin]
    for {set row 0} {$row < $row_count} {incr row} {
        if {[$macro getOrient] eq "MX"} {
            set y [expr {[$box yMax] + $edge_gap + $row * $row_step}]
            set y [expr {$core_bottom_dbu + int(ceil(($y - $core_bottom_dbu) / double($row_step))) * $row_step}]
        } else {
            set y [expr {[$box yMin] - $edge_gap - ($row + 1) * $row_step}]
            set y [expr {$core_bottom_dbu + int(floor(($y - $core_bottom_dbu) / double($row_step))) * $row_step}]
        }
        lappend rows $y
    }

    # PACKING
    # Each row is packed from the west onto the pin positions, then pushed back from the east edge where it overran.
    set members [lrepeat $row_count {}]
    set index 0
    foreach entry [lsort -integer -index 0 $found] {
        set row [expr {$index % $row_count}]
        lset members $row [concat [lindex $members $row] [list $entry]]
        incr index
    }
    for {set row 0} {$row < $row_count} {incr row} {
        set xs {}
        set cursor [$box xMin]
        foreach entry [lindex $members $row] {
            lassign $entry pin_x inst
            set cell_width [[$inst getMaster] getWidth]
            set x [expr {max($pin_x - $cell_width / 2, $cursor)}]
            set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($site_width))) * $site_width}]
            lappend xs $x
            set cursor [expr {$x + $cell_width}]
        }
        set cursor [$box xMax]
        for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
            set inst [lindex [lindex $members $row] $i 1]
            set cell_width [[$inst getMaster] getWidth]
            set x [expr {min([lindex $xs $i], $cursor - $cell_width)}]
            set x [expr {[$box xMin] + int(floor(($x - [$box xMin]) / double($site_width))) * $site_width}]
            if {$x < [$box xMin]} {
                error "bank pin registers of [$macro getName] do not fit in $row_count rows"
            }
            set y [lindex $rows $row]
            $inst setOrient [row_orient $y $x [expr {$x + $cell_width}]]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set cursor $x
        }
    }
    puts [format "bank pin registers: %-36s %4d in %d rows" [$macro getName] [llength $found] $row_count]
}

# SPARE CELLS
# One group of spare gates in every tile of the core that holds rows, placed after global placement at
# the free sites nearest the tile's centre and fixed there, so that a later change of function can be
# made in metal alone. The tile size and the mix are derived in the plan.

# Intervals {x0 x1} of a row that no spare may take: macros with their halos, the pin channels, and
# the cells that are already fixed (taps).
proc spare_blocked_spans {block row_y0 row_y1} {
    set dbu [$block getDbUnitsPerMicron]
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set halo [expr {[$master isBlock] ? $::macro_halo : 0.0}]
        if {![$master isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set y0 [expr {[$box yMin] / double($dbu) - $halo}]
        set y1 [expr {[$box yMax] / double($dbu) + $halo}]
        if {$y1 <= $row_y0 + 1e-6 || $y0 >= $row_y1 - 1e-6} continue
        lappend spans [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$y1 <= $row_y0 + 1e-6 || $y0 >= $row_y1 - 1e-6} continue
        lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    return [lsort -real -index 0 $spans]
}

# Free intervals of [x0, x1] outside the sorted blocked spans.
proc spare_free_spans {x0 x1 blocked} {
    set free {}
    set start $x0
    foreach span $blocked {
        lassign $span b0 b1
        if {$b1 <= $start} continue
        if {$b0 >= $x1} break
        if {$b0 > $start} { lappend free [list $start $b0] }
        set start [expr {max($start, $b1)}]
    }
    if {$start < $x1} { lappend free [list $start $x1] }
    return $free
}

# Spans less the stretch [x0, x1].
proc spare_take {spans x0 x1} {
    set result {}
    foreach span $spans {
        lassign $span f0 f1
        if {$x1 <= $f0 || $x0 >= $f1} {
            lappend result $span
            continue
        }
        if {$x0 - $f0 >= $::site_width - 1e-6} { lappend result [list $f0 $x0] }
        if {$f1 - $x1 >= $::site_width - 1e-6} { lappend result [list $x1 $f1] }
    }
    return $result
}

proc place_spare_cells {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set columns [expr {max(1, round(($core_x1 - $core_x0) / $::spare_tile))}]
    set tile_rows [expr {max(1, round(($core_y1 - $core_y0) / $::spare_tile))}]
    set tile_width [expr {($core_x1 - $core_x0) / $columns}]
    set tile_height [expr {($core_y1 - $core_y0) / $tile_rows}]

    # Rows with their free spans, once.
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set free [spare_free_spans [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [spare_blocked_spans $block $y0 $y1]]
        lappend rows [list $y0 $y1 [$row getOrient] $free]
    }

    set tie_master [$db findMaster $::spare_tie]
    set flop_master [$db findMaster $::spare_flop]
    set groups 0
    set cells 0
    set skipped {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
            set tx0 [expr {$core_x0 + $column * $tile_width}]
            set tx1 [expr {$tx0 + $tile_width}]
            set ty0 [expr {$core_y0 + $tile_row * $tile_height}]
            set ty1 [expr {$ty0 + $tile_height}]

            # Free row area of the tile, and the rows that lie wholly in it.
            set free_area 0.0
            set tile_rows_free {}
            foreach row $rows {
                lassign $row y0 y1 orient free
                if {$y0 < $ty0 - 1e-6 || $y1 > $ty1 + 1e-6} continue
                set spans {}
                foreach span $free {
                    lassign $span f0 f1
                    set f0 [expr {max($f0, $tx0)}]
                    set f1 [expr {min($f1, $tx1)}]
                    if {$f1 - $f0 < $::site_width} continue
                    lappend spans [list $f0 $f1]
                    set free_area [expr {$free_area + ($f1 - $f0) * ($y1 - $y0)}]
                }
                lappend tile_rows_free [list $y0 $orient $spans]
            }
            if {$free_area < $::spare_min_free * $tile_width * $tile_height} {
                lappend skipped "$column,$tile_row"
                continue
            }

            # The group: the mix, a tie cell, and a scan flop in every second group.
            set group "$::spare_prefix${column}_${tile_row}"
            set members {}
            if {$groups % 2 == 0} { lappend members [list flop $flop_master] }
            foreach {role master_name} $::spare_mix { lappend members [list $role [$db findMaster $master_name]] }
            lappend members [list tie $tie_master]

            set centre_x [expr {($tx0 + $tx1) / 2}]
            set centre_y [expr {($ty0 + $ty1) / 2}]
            set tie_net [odb::dbNet_create $block "${group}_low"]
            foreach member $members {
                lassign $member role master
                set width [expr {[$master getWidth] / double($dbu)}]

                # The free place nearest the centre, on whole sites, over every row of the tile.
                set best {}
                foreach row $tile_rows_free {
                    lassign $row y0 orient spans
                    foreach span $spans {
                        lassign $span f0 f1
                        if {$f1 - $f0 < $width - 1e-6} continue
                        set x [expr {min(max($centre_x - $width / 2, $f0), $f1 - $width)}]
                        set x [expr {$core_x0 + ceil(($x - $core_x0) / $::site_width - 1e-6) * $::site_width}]
                        # A span that ends between sites takes the cell one site further west.
                        if {$x + $width > $f1 + 1e-6} {
                            set x [expr {$core_x0 + floor(($f1 - $width - $core_x0) / $::site_width + 1e-6) * $::site_width}]
                            if {$x < $f0 - 1e-6} continue
                        }
                        set distance [expr {hypot($x + $width / 2 - $centre_x, $y0 + $::row_height / 2 - $centre_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y0 $orient] }
                    }
                }
                if {$best eq ""} { error "no room for spare $role in tile $column,$tile_row" }
                lassign $best distance x y orient

                set inst [odb::dbInst_create $block $master "${group}_$role"]
                $inst setOrient $orient
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus FIRM
                incr cells

                # Take the used stretch out of its row.
                set tile_rows_free [lmap row $tile_rows_free {
                    lassign $row y0 orient spans
                    if {abs($y0 - $y) < 1e-6} { set spans [spare_take $spans $x [expr {$x + $width}]] }
                    list $y0 $orient $spans
                }]

                # Every input on the group's tie net; the outputs stay open.
                if {$role eq "tie"} {
                    [$inst findITerm L] connect $tie_net
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
                }
                if {$role ne "flop"} { $inst setDoNotTouch 1 }
            }
            [$block findInst "${group}_tie"] setDoNotTouch 1
            $tie_net setDoNotTouch 1
            incr groups
        }
    }
    global_connect
    puts [format "spare cells: %d in %d groups, tiles of %.2f x %.2f um; no group in tiles %s" \
        $cells $groups $tile_width $tile_height [join $skipped " "]]
}

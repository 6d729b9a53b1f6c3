source flow/settings.tcl
source flow/common.tcl

read_physical
read_timing ss
read_verilog $::env(NETLIST)
link_design $design

# The timer only warns where a constraint names a port, pin or clock that the design lacks, so any
# warning while the constraints are read stops the flow.
utl::teeStringBegin
read_sdc $flow_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING } $sdc_messages]} { error "$flow_sdc gave warnings, see above" }
setup_parasitics
set_thread_count $threads

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOP SWAP
# Every register is a DFFHQNx1..3 and takes the scan flop of the same drive in its place, under the same
# name. The scan input stays open until the chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach {plain scan} $scan_swap {
    set twin($plain) [$db findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} continue
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin($master_name) $inst_name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# CORE SIZE
# Cells (with their scan flops) and macros over the core give the starting utilization; the core keeps
# the outline's aspect ratio and is snapped to whole sites and rows. For the first full netlist the
# cells take 6216 um2 and the macros 6691 um2 (8 x 16.72 x 42.0, 2 x 16.72 x 21.6 and 4 x 14.63 x 6.0),
# so the core is 25814 um2 at 50%, or 179.7 x 143.9 um at 1.25:1 inside a margin of 2.7 um.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
if {[llength $frozen_core] == 2} { lassign $frozen_core core_width core_height }
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
proc snap_x {x} { expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width} }
proc snap_y {y} { expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height} }
proc row_above {y} { expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height} }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
# Places a macro on the site and row grid, moving it by whole rows until every signal pin lies on an
# M4 track, because the router finds no way into a pin between tracks.
proc pins_on_track {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::macro_pin_tracks offset pitch
    set offset [expr {round($offset * $dbu)}]
    set pitch [expr {round($pitch * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            if {(([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch != 0} { return 0 }
        }
    }
    return 1
}
# A macro stacked on the one below it (rows_tried 0 to 8) moves only upward, so the two cannot overlap.
# Returns the macro's top edge.
proc place_at {pattern x y orientation {rows_tried {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8}}} {
    set insts [get_cells $pattern]
    if {[llength $insts] != 1} { error "macro $pattern matches [llength $insts] instances" }
    set name [get_full_name $insts]
    set inst [[ord::get_db_block] findInst $name]
    set height [lindex [master_size [[$inst getMaster] getName]] 1]
    set x [snap_x $x]
    set y [snap_y $y]
    foreach rows $rows_tried {
        set trial [expr {$y + $rows * $::row_height}]
        if {$trial < $::core_y0 - 1e-6 || $trial + $height > $::core_y1 + 1e-6} continue
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $trial] -orientation $orientation -exact
        if {[pins_on_track $inst]} { return [expr {$trial + $height}] }
    }
    error "macro $name has no row near y $y with its pins on the M4 tracks"
}

# Pin channel depth by macro class, and the placed box of a macro in um.
set bank_channel [dict get $pin_channels $bank_master]
set survivor_channel [dict get $pin_channels fakeram7_128x64]
set corner_channel [dict get $pin_channels fakeram7_64x28]
proc placed_box {pattern} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells $pattern]]]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size fakeram7_128x64] survivor_width survivor_height
lassign [master_size fakeram7_64x28] corner_width corner_height
set bank_block [expr {4 * $bank_width + 2 * $bank_channel + $bank_pair_gap}]
set survivor_x [expr {$core_x1 - $egress_strip - $survivor_width}]
set channels {}

# Deinterleaver banks. The decoder reads banks b and b+4 in the same cycle, so bank b sits in the north
# row straight above bank b+4 in the south row, with both read ports at the inner ends of their pin
# edges. Each pair mirrors about a shared pin channel; the rows lie at the core's north and south edges,
# moved inward by whole rows only as far as their pins need to reach the M4 tracks.
proc place_banks {bank_x0 north_y south_y} {
    for {set pair 0} {$pair < 2} {incr pair} {
        set left_x [expr {$bank_x0 + $pair * (2 * $::bank_width + $::bank_channel + $::bank_pair_gap)}]
        set right_x [expr {$left_x + $::bank_width + $::bank_channel}]
        set north_left [expr {2 * $pair}]
        set north_right [expr {2 * $pair + 1}]
        place_at "u_deinterleaver.u_bank${north_left}.u_macro" $left_x $north_y MY
        place_at "u_deinterleaver.u_bank${north_right}.u_macro" $right_x $north_y R0
        place_at "u_deinterleaver.u_bank[expr {$north_left + 4}].u_macro" $left_x $south_y R180
        place_at "u_deinterleaver.u_bank[expr {$north_right + 4}].u_macro" $right_x $south_y MX
        lappend channel_x [list [expr {$left_x + $::bank_width + $::macro_halo}] [expr {$right_x - $::macro_halo}]]
    }
    return $channel_x
}

if {$bank_edge ne ""} {
    # THE WIDE DERIVATIVE'S PLAN (release 4.0)
    # Each 256x128 holds banks m and m + 4, so the four stand in one row on the bank_edge of the core, as
    # two pairs mirrored about a shared pin channel, and the strip across the bank block on the other side
    # is the decoder band. Every macro is flipped so that its read pins lie at the band end of its pin
    # edge, and its clock pin at the core edge. The bank block and the survivors east of it stand as in
    # the compact's plan.
    set bank_x0 [expr {$survivor_x - $survivor_channel - $macro_halo - $bank_block}]
    if {$bank_edge eq "south"} {
        set bank_y $core_y0
        set orientations {R180 MX}
    } else {
        set bank_y [expr {$core_y1 - $bank_height}]
        set orientations {MY R0}
    }
    for {set pair 0} {$pair < 2} {incr pair} {
        set left_x [expr {$bank_x0 + $pair * (2 * $bank_width + $bank_channel + $bank_pair_gap)}]
        set right_x [expr {$left_x + $bank_width + $bank_channel}]
        place_at "u_deinterleaver.u_macro[expr {2 * $pair}].u_macro" $left_x $bank_y [lindex $orientations 0]
        place_at "u_deinterleaver.u_macro[expr {2 * $pair + 1}].u_macro" $right_x $bank_y [lindex $orientations 1]
    }
    set bank_bottom 1e9
    set bank_top 0.0
    foreach macro {0 1 2 3} {
        lassign [placed_box u_deinterleaver.u_macro$macro.u_macro] - y0 - y1
        set bank_bottom [expr {min($bank_bottom, $y0)}]
        set bank_top [expr {max($bank_top, $y1)}]
    }
    foreach {left right} {0 1 2 3} {
        set channel_x0 [expr {[lindex [placed_box u_deinterleaver.u_macro$left.u_macro] 2] + $macro_halo}]
        set channel_x1 [expr {[lindex [placed_box u_deinterleaver.u_macro$right.u_macro] 0] - $macro_halo}]
        lappend channels [list $channel_x0 $bank_bottom $channel_x1 $bank_top]
    }
    if {$bank_edge eq "south"} {
        set band_y0 [expr {$bank_top + $macro_halo}]
        set band_y1 $core_y1
    } else {
        set band_y0 $core_y0
        set band_y1 [expr {$bank_bottom - $macro_halo}]
    }

    # Survivor SRAMs, as in the compact's plan.
    set survivor_y0 [expr {($band_y0 + $band_y1) / 2 - $survivor_height - $survivor_gap / 2}]
    set top [place_at u_viterbi.u_surv0.u_macro $survivor_x $survivor_y0 R0]
    set top [place_at u_viterbi.u_surv1.u_macro $survivor_x [row_above [expr {$top + $survivor_gap}]] MX {0 1 2 3 4 5 6 7 8}]
    lassign [placed_box u_viterbi.u_surv0.u_macro] placed_x survivor_y0
    lappend channels [list [expr {$placed_x - $survivor_channel}] $survivor_y0 [expr {$placed_x - $macro_halo}] $top]
} elseif {$survivor_site eq "band"} {
    # THE BASE'S PLAN (releases 1.0 to 2.0)
    # With the base's core the bank block takes 4 x 16.72 + 2 x 10 + 6 = 92.9 um of the east side, and
    # the two bank rows of 42 um leave a decoder band of 59.9 um, which holds the survivor column
    # (2 x 21.6 + 3 um) with its halos. The band and channels are counted from the nominal rows.
    set bank_x0 [expr {$core_x1 - $bank_block}]
    set north_y [expr {$core_y1 - $bank_height}]
    set south_y $core_y0
    foreach span [place_banks $bank_x0 $north_y $south_y] {
        lassign $span channel_x0 channel_x1
        lappend channels [list $channel_x0 $north_y $channel_x1 $core_y1]
        lappend channels [list $channel_x0 $south_y $channel_x1 [expr {$south_y + $bank_height}]]
    }
    set band_y0 [expr {$south_y + $bank_height + $macro_halo}]
    set band_y1 [expr {$north_y - $macro_halo}]

    # Survivor SRAMs, in the decoder band between the bank rows. They stand in a column near the east
    # edge with their pins facing west to the ACS array, leaving a strip at the east pins for egress.
    set survivor_y0 [expr {($band_y0 + $band_y1) / 2 - $survivor_height - $survivor_gap / 2}]
    if {$band_y1 - $band_y0 < 2 * $survivor_height + $survivor_gap + 2 * $macro_halo} {
        error "decoder band of [expr {$band_y1 - $band_y0}] um cannot hold the survivor column"
    }
    place_at u_viterbi.u_surv0.u_macro $survivor_x $survivor_y0 R0
    place_at u_viterbi.u_surv1.u_macro $survivor_x [expr {$survivor_y0 + $survivor_height + $survivor_gap}] MX
    lappend channels [list [expr {$survivor_x - $survivor_channel}] $survivor_y0 [expr {$survivor_x - $macro_halo}] \
        [expr {$survivor_y0 + 2 * $survivor_height + $survivor_gap}]]
} else {
    # THE COMPACT'S PLAN (release 3.0)
    # The band between the bank rows is too low for the survivor column, so the survivors stand east of
    # the bank block, beside the egress strip, and the bank block moves west by their width, channel and
    # halo. The band, the channels and the survivors' rows are counted from the banks as placed, after
    # their move onto the M4 tracks.
    set bank_x0 [expr {$survivor_x - $survivor_channel - $macro_halo - $bank_block}]
    set north_y [expr {$core_y1 - $bank_height}]
    set south_y $core_y0
    place_banks $bank_x0 $north_y $south_y
    set north_y 1e9
    set south_top 0.0
    foreach bank {0 1 2 3} {
        set north_y [expr {min($north_y, [lindex [placed_box u_deinterleaver.u_bank$bank.u_macro] 1])}]
        set south_top [expr {max($south_top, [lindex [placed_box u_deinterleaver.u_bank[expr {$bank + 4}].u_macro] 3])}]
    }
    foreach {left right} {0 1 2 3} {
        set channel_x0 [expr {[lindex [placed_box u_deinterleaver.u_bank$left.u_macro] 2] + $macro_halo}]
        set channel_x1 [expr {[lindex [placed_box u_deinterleaver.u_bank$right.u_macro] 0] - $macro_halo}]
        lappend channels [list $channel_x0 $north_y $channel_x1 $core_y1]
        lappend channels [list $channel_x0 $core_y0 $channel_x1 $south_top]
    }
    set band_y0 [expr {$south_top + $macro_halo}]
    set band_y1 [expr {$north_y - $macro_halo}]

    # Survivor SRAMs, a column centred on the band, pins west to the band's east end; the second stands
    # on the first and moves only upward.
    set survivor_y0 [expr {($band_y0 + $band_y1) / 2 - $survivor_height - $survivor_gap / 2}]
    set top [place_at u_viterbi.u_surv0.u_macro $survivor_x $survivor_y0 R0]
    set top [place_at u_viterbi.u_surv1.u_macro $survivor_x [row_above [expr {$top + $survivor_gap}]] MX {0 1 2 3 4 5 6 7 8}]
    lassign [placed_box u_viterbi.u_surv0.u_macro] placed_x survivor_y0
    lappend channels [list [expr {$placed_x - $survivor_channel}] $survivor_y0 [expr {$placed_x - $macro_halo}] $top]
}
puts [format "bank block x %.2f to %.2f um; decoder band y %.2f to %.2f um, %.2f um inside the halos" \
    $bank_x0 [expr {$bank_x0 + $bank_block}] $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]

# Corner-turn SRAMs. One column, pins west toward the mixer; lanes A and B each keep their ping and pong
# macros together, and R0 under MX puts both read ports of a lane next to each other. With no gap the
# macros are stacked, each on the one below it.
set column_x [expr {$core_x0 + $column_centre * $core_width - $corner_width / 2}]
set column_height [expr {4 * $corner_height + 3 * $column_gap}]
set column_y [expr {$core_y0 + ($core_height - $column_height) / 2}]
set slot 0
set top $column_y
foreach {name orientation} {u_ram_b1 R0 u_ram_b0 MX u_ram_a1 R0 u_ram_a0 MX} {
    if {$column_gap > 0} {
        place_at "u_corner_turn.${name}.u_macro" $column_x [expr {$column_y + $slot * ($corner_height + $column_gap)}] $orientation
    } else {
        set top [place_at "u_corner_turn.${name}.u_macro" $column_x [row_above $top] $orientation {0 1 2 3 4 5 6 7 8}]
    }
    incr slot
}
if {$column_gap > 0} {
    lappend channels [list [expr {$column_x - $corner_channel}] $column_y [expr {$column_x - $macro_halo}] [expr {$column_y + $column_height}]]
} else {
    lassign [placed_box u_corner_turn.u_ram_b1.u_macro] placed_x placed_y
    lappend channels [list [expr {$placed_x - $corner_channel}] $placed_y [expr {$placed_x - $macro_halo}] $top]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PIN CHANNELS
# Soft blockages keep global placement out of the channels in front of macro pins, while repair and
# hold buffers may still go there.
foreach channel $channels {
    create_blockage -region $channel -soft
}

# ACS REGION
# The ACS array is fenced in the decoder band next to the survivor channel, between the two read ports of
# each bank pair. Its registers and clock gates carry its name; synthesis leaves its logic unnamed, so with
# acs_logic set the fence also takes every combinational cell whose loads all lie in the array, found by
# walking back from the registers' inputs. With acs_fill empty the fence takes the whole band west of
# that channel; otherwise it is cut to the width at which its cells fill it to acs_fill, and the rest of
# the band is left to the other cells.
set members {}
set in_array [dict create]
foreach inst [$block getInsts] {
    if {[string match "u_viterbi.u_acs_array*" [$inst getName]]} {
        lappend members $inst
        dict set in_array [$inst getName] 1
    }
}
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]}
}
# The cells that drive an instance's signal inputs.
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
        }
    }
    return $drivers
}
if {$acs_logic} {
    set queue {}
    foreach inst $members { lappend queue {*}[input_drivers $inst] }
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        if {[dict exists $in_array [$inst getName]] || ![is_logic $inst]} continue
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} { incr outside }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                    if {![dict exists $in_array [[$other getInst] getName]]} { incr outside }
                }
            }
        }
        if {$loads == 0 || $outside > 0} continue
        lappend members $inst
        dict set in_array [$inst getName] 1
        lappend queue {*}[input_drivers $inst]
    }
}
set member_area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set acs_x0 [expr {$bank_x0 + $macro_halo}]
set acs_x1 [expr {$survivor_x - $survivor_channel - $macro_halo}]
if {$acs_fill ne ""} {
    set acs_width [expr {$member_area / $acs_fill / ($band_y1 - $band_y0)}]
    set acs_x0 [expr {max($acs_x0, [snap_x [expr {$acs_x1 - $acs_width}]])}]
}
set region [odb::dbRegion_create $block acs_region]
odb::dbBox_create $region [expr {round($acs_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($acs_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
set group [odb::dbGroup_create $region acs_array]
foreach inst $members { $group addInst $inst }
puts [format "ACS region: %d cells of %.1f um2 in %.1f um2" [llength $members] $member_area \
    [expr {($acs_x1 - $acs_x0) * ($band_y1 - $band_y0)}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West: ingress and its clock. North: clock and reset, west of the banks so the tree starts near the
# centre. East: egress, within the decoder band. South: scan, clear of the south bank row.
set west_y0 [expr {$core_y0 + 0.3 * $core_height}]
set west_y1 [expr {$core_y0 + 0.7 * $core_height}]
set_io_pin_constraint -pin_names {fe_clk in_valid in_hdr in_data[*] in_ready} -region "left:$west_y0-$west_y1"
lassign $north_window north_share0 north_share1
set north_x0 [expr {$core_x0 + $north_share0 * $core_width}]
set north_x1 [expr {$core_x0 + $north_share1 * $core_width}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region "top:$north_x0-$north_x1"
set_io_pin_constraint -pin_names {out_valid out_last out_status out_data[*] out_ready} -region "right:$band_y0-$band_y1"
set south_x1 [expr {$bank_x0 - 4.0}]
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region "bottom:[expr {$core_x0 + 4.0}]-$south_x1"
# A grade that replaces the base in the chip top takes every signal pin's layer and shape from the
# base's abstract instead.
proc place_pins_as {lef} {
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    # Each pin's use, layers and rectangles, line by line.
    set pins {}
    set pin ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; dict set pins $pin {use SIGNAL layer {} rects {}} }
            USE { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
            LAYER { if {$pin ne ""} { dict set pins $pin layer [lindex $words 1] } }
            RECT {
                if {$pin ne ""} { dict with pins $pin { lappend rects [list $layer {*}[lrange $words 1 4]] } }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    set placed 0
    dict for {name pin} $pins {
        if {[dict get $pin use] in {POWER GROUND}} continue
        set rects [dict get $pin rects]
        if {[llength $rects] != 1} { error "pin $name of $lef has [llength $rects] rectangles, not one" }
        lassign [lindex $rects 0] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    set signals 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$placed != $signals} { error "$lef places $placed pins of $signals" }
    puts "pins: $placed placed as in $lef"
}
if {$fixed_pins eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5
} else {
    place_pins_as $fixed_pins
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
# M7 carries narrow straps between M6 and M8, because the grid builder found no via stack from M6
# straight to M8 and left the whole grid cut off from its pins.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the spacing rules of V6 and V8, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M5 straps run on over the macros and land on their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

save_stage 1_floorplan

source [file dirname [info script]]/setup.tcl
read_layout_views
read_timing_views
read_verilog $::env(NETLIST)
link_design exseq_slice
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA OF THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is an L: the notch takes x from 0.6 W to W and y from 0.55 H to H. Each stack holds four banks,
# each a pair of 256-word macros facing its own channel, with two halos at each of the three joints where
# pairs meet back to back. The east stack must fit in the lower leg, which sets the height. The width is
# set by the starting utilization of the L's core, but never below the floor that the column enable
# bank, the Metal4 way beside it and the east stack need across the lower leg.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set enables_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set enables_width [expr {double([$enables_master getWidth]) / $dbu}]
set enables_height [expr {double([$enables_master getHeight]) / $dbu}]
set channel [expr {[info exists ::env(CHANNEL_UM)] ? $::env(CHANNEL_UM) : 80.0}]
set halo 20.0
set margin 7.56                             ;# die edge to core, two rows
set pair [expr {2 * $bank_height + $channel}]
set stack [expr {4 * $pair + 6 * $halo}]
set utilization 0.52
set H [expr {ceil(($stack + $margin + $halo) / 0.55 / 10.0) * 10.0}]
set lower [expr {0.55 * $H - 2 * $margin}]
set upper [expr {0.45 * $H}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
set W [expr {($needed + 2 * $margin * $lower + 2 * $margin * $upper) / ($lower + 0.6 * $upper)}]

# All that the east stack exchanges with the corner passes between the column enable bank and the
# stack: 527 nets crossed that way at global route on the first outline, and 23 more ran past the east
# stack along the die edge. Metal2 is left to the pins of the cells placed in the way, so the way takes
# its width from Metal4 at the router's adjusted capacity, plus both halos.
set east_traffic [expr {527 + 23}]          ;# nets
set metal4_pitch 0.48
set metal4_adjustment 0.15
set way [expr {$east_traffic * $metal4_pitch / (1.0 - $metal4_adjustment) + 2 * $halo}]
set floor [expr {2 * $margin + $enables_width + $way + $bank_width}]
set W [expr {ceil(max($W, $floor) / 10.0) * 10.0}]
set notch_x [expr {0.6 * $W}]
set notch_y [expr {0.55 * $H}]
puts [format "OUTLINE W %.1f H %.1f notch x %.1f y %.1f, cells %.0f um2, macros %.0f um2, stack %.1f um, channel %.1f um, floor on W %.1f um" \
    $W $H $notch_x $notch_y $cell_area $macro_area $stack $channel $floor]

set site_width 0.48
set row_height 3.78
proc snap {value step direction} {
    expr {$direction > 0 ? ceil($value / $step - 1e-9) * $step : floor($value / $step + 1e-9) * $step}
}
set core_left [snap $margin $site_width 1]
set core_bottom [snap $margin $row_height 1]
set core_right [snap [expr {$W - $margin}] $site_width -1]
set core_top [expr {$core_bottom + [snap [expr {$H - $margin - $core_bottom}] $row_height -1]}]
set core_notch_x [snap [expr {$notch_x - $margin}] $site_width -1]
set core_notch_y [expr {$core_bottom + [snap [expr {$notch_y - $margin - $core_bottom}] $row_height -1]}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $W 0 $W $notch_y $notch_x $notch_y $notch_x $H 0 $H] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH
# Nothing may be placed or routed in the notch, so the formatter's serializer can use it.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [expr {round($W * $dbu)}] [expr {round($H * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# WINDOW BANKS
# Even banks go west and odd banks east, so that the four reads of a mirror word (banks b, b+1, b+3, b+4)
# are always two in each stack. A bank's upper half sits above its channel as N and its lower half below
# as MX, so both pin edges face the channel, and the channels open toward the inside corner.
set west_order {0 2 4 6}
set east_order {1 3 5 7}
set halves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
            && [regexp {gen_bank\\?\[(\d+)\\?\].*u_(lower|upper)$} [$inst getName] -> number half]} {
        dict set halves $number $half $inst
    }
}
if {[dict size $halves] != 8} { error "found [dict size $halves] window banks, not 8" }

set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
foreach position {0 1 2 3} {
    set west_top [expr {$core_top - $position * ($pair + 2 * $halo)}]
    set east_bottom [expr {$core_bottom + (3 - $position) * ($pair + 2 * $halo)}]
    foreach {order x lower_y} [list $west_order $west_x [expr {$west_top - $pair}] $east_order $east_x $east_bottom] {
        set bank [dict get $halves [lindex $order $position]]
        if {[dict size $bank] != 2} { error "bank [lindex $order $position] has [dict size $bank] halves" }
        place_macro -macro_name [[dict get $bank upper] getName] \
            -location [list $x [expr {$lower_y + $bank_height + $channel}]] -orientation R0
        place_macro -macro_name [[dict get $bank lower] getName] -location [list $x $lower_y] -orientation MX
    }
}
set west_bottom [expr {$core_top - 4 * $pair - 6 * $halo}]

# COLUMN ENABLES
# The 64x64 bank lies in the lower leg under the corner, pins up toward the merge stage, below the west
# stack and west of the way past the east stack.
set enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { lappend enables $inst }
}
if {[llength $enables] != 1} { error "found [llength $enables] column enable banks, not 1" }
set enables [lindex $enables 0]
set enables_x [expr {min($core_notch_x, $east_x - $way) - $enables_width}]
set enables_x [snap $enables_x $site_width -1]
set enables_y [expr {$west_bottom - $channel - $enables_height}]
place_macro -macro_name [$enables getName] -location [list $enables_x $enables_y] -orientation MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "MACRO %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Rows stay clear of the macros by the halo, also in the channels and between banks back to back.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins lie just inside the die edge, on Metal2 across horizontal edges and Metal3 across vertical ones.
set depth 0.36
proc place_row {names layer x y dx dy} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y]
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Formatter: data up the notch's west edge and the rest east along its south edge, both from the corner.
set formatter_data [bus fmt_data 64]
set formatter_rest [concat fmt_valid fmt_ready fmt_last [bus fmt_row 10] [bus fmt_block 4] \
    fmt_req_valid fmt_req_ready [bus fmt_req_block 4]]
set pitch_y 2.52
set pitch_x 2.4
place_row $formatter_data Metal3 [expr {$notch_x - $depth}] [expr {$notch_y + 10.08}] 0 $pitch_y
place_row $formatter_rest Metal2 [expr {$notch_x + 9.84}] [expr {$notch_y - $depth}] $pitch_x 0

# Raster input on the west edge, downward from just below the west stack
set raster [concat ras_valid ras_ready ras_last [bus ras_data 64]]
place_row $raster Metal3 $depth [expr {$west_bottom - 2 * $halo}] 0 [expr {-$pitch_y}]

# Ring, clocks, resets and test on the south edge, west of the east stack
set south [concat [bus scan_in 9] scan_en test_mode rst_core_n clk_core rst_ring_n clk_ring \
    ring_data_in ring_frame_in ring_data_out ring_frame_out [bus scan_out 9]]
set south_x [expr {$east_x - 2 * $halo - 200.0 - [llength $south] * 4.8}]
place_row $south Metal2 $south_x $depth 4.8 0

set order [open $results/formatter_pins.txt w]
puts $order "# port edge x_um y_um, in order from the inside corner"
foreach name [concat $formatter_data $formatter_rest] {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[lsearch -exact $formatter_data $name] >= 0 ? "notch_west" : "notch_south"}]
    puts $order [format "%s %s %.3f %.3f" $name $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $order

save_stage 1_floorplan

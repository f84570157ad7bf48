source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# NOTCH
# The formatter pins abut the routing obstructions over the notch, which the router counts as shorts,
# so each obstruction moves into the notch by its layer's spacing. On the signal layers that only
# happens at the edge that holds pins of that layer. Every other edge stays on the outline, so that
# wires keep their spacing from it: sign-off's check was seen to measure a Metal4 patch against the
# outline itself.
set pin_edges {Metal2 south Metal3 west Metal4 none Metal5 none}
set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$box xMin] < [$notch xMin] || [$box yMin] < [$notch yMin] || [$layer getType] ne "ROUTING"} continue
    set spacing [$layer getSpacing]
    set edge [expr {[dict exists $pin_edges [$layer getName]] ? [dict get $pin_edges [$layer getName]] : "both"}]
    set x [expr {$edge in {west both} ? [$box xMin] + $spacing : [$box xMin]}]
    set y [expr {$edge in {south both} ? [$box yMin] + $spacing : [$box yMin]}]
    set corners [list $x $y [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
}

# EDGE STRIPS
# The 8 um between the die edge and each stack took the write data past the stacks with no room to
# spare, so those strips are closed on every signal layer and that traffic uses the way past the column
# enable bank instead.
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge_gap [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] - [$die xMin] < $edge_gap} {
        set strip [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {[$die xMax] - [$box xMax] < $edge_gap} {
        set strip [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    } else continue
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
    }
}

# CAPACITY
# Metal2 and Metal3 carry the memory pins and the pin escapes, so they keep the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $results/7_groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
source [file dirname [info script]]/report_brief.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
# Hold into the window banks' data pins lost 0.09 ns from these estimates to the routed extraction,
# where the bank taps lead their registers by about 0.45 ns, so hold is repaired to 0.1 ns here.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
detailed_placement
global_route -end_incremental
source [file dirname [info script]]/power_recovery.tcl

# RESET NETS OUTSIDE THE TREES
# The repairs buffer the path from each reset port to its synchronizers with buf_1 cells, and one
# such net of 360 um beside the ring data input was flagged by the crosstalk estimate at 0.72 of the
# supply. Every free buffer or inverter on a reset net takes the trees' sizes for its span: buf_4
# beyond 150 um, buf_8 beyond 300 um and buf_16 beyond 600 um, summed from driver to each load.
global_route -start_incremental
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set reset_resized 0
dict for {name entry} [reset_nets] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [$net isDoNotTouch]} continue
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$driver getMaster] getName] -> family size]} continue
    lassign [centre_of $driver] x y
    set length 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre_of [$iterm getInst]] load_x load_y
        set length [expr {$length + (abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    }
    set need [expr {$length > 600 ? 16 : $length > 300 ? 8 : $length > 150 ? 4 : $size}]
    if {$need > $size} {
        $driver swapMaster [[ord::get_db] findMaster ${family}_$need]
        incr reset_resized
    }
}
puts "REPORT reset nets outside the trees: $reset_resized drivers raised for their span"
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental
puts "REPORT antenna nets [check_antennas]"

check_placement
save_stage 7_groute
write_guides $results/7_groute.guide

estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl

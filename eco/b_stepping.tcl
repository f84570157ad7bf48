source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/net_classes.tcl
set start $::env(START)
read_timing_views
read_db $start/9_final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

# START STATE
# Every cell's place and size, to keep unchanged cells where they stand and to count the moves.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# PARASITICS
# Repair times the A layout's own extraction at each corner. Nets that the repair makes or changes fall
# back to estimates from their global routes, with the same spread of capacitance.
global_route -start_incremental
estimate_parasitics -global_routing
dict for {corner scale} $rc_spread {
    read_spef -corner $corner $start/9_final_$corner.spef
}
source [file dirname [info script]]/../flow/report_brief.tcl

# CONSTANT TREES
# The router's timer carries no transition into a net that a tie cell holds through buffers, where
# sign-off times one like any other net, so repair_design leaves such trees alone. Each buffer or
# inverter in them is sized up until the delay calculator gives it, at both corners, a transition
# within the repair's target. Their loads' own Liberty limits are the A stepping's and are met there.
set constant_trees {}
set queue {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend queue $inst }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            set next [$load getInst]
            if {[$load isOutputSignal] || [$next isDoNotTouch] || [dict exists $constant_trees $next]} continue
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$next getMaster] getName]]} continue
            dict set constant_trees $next 1
            lappend queue $next
        }
    }
}
puts "REPORT constant trees: [dict size $constant_trees] buffers and inverters"

proc slew_over {inst target} {
    set name [$inst getName]
    set output [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    foreach corner {slow fast} {
        with_output_to_variable text { report_dcalc -from $name/A -to $name/$output -corner $corner }
        foreach {-> slew} [regexp -all -inline {Slew = ([0-9.]+)} $text] {
            if {$slew > $target} { return 1 }
        }
    }
    return 0
}

# Extraction at typical, scaled to each corner as sign-off does, and read back for timing
proc write_parasitics {} {
    global platform results rc_spread
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $results/9_final.spef
    set input [open $results/9_final.spef]
    set text [read $input]
    close $input
    dict for {corner scale} $rc_spread {
        set output [open $results/9_final_$corner.spef w]
        puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $output
        read_spef -corner $corner $results/9_final_$corner.spef
    }
}

# ROUNDS
# Rerouting a round's changes can lengthen nearby nets, which the next round repairs on the new
# extraction. A round that changes nothing ends the ECO. The slew margin covers the difference between
# the router's timer and sign-off's on long wires (0.72 ns here against 0.82 there).
set slew_margin 20
set slew_target [expr {0.8 * (1.0 - $slew_margin / 100.0)}]
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} { global_route -start_incremental }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    # Transition, constant trees, hold and setup. No repair moves cells for wire length, since the
    # ECO may move only what it adds or resizes. The hold margin leaves room for the difference
    # between the flow's extraction and sign-off's.
    set lifted [lift_rules]
    repair_design -slew_margin $slew_margin
    set constant_resized 0
    foreach inst [lreverse [dict keys $constant_trees]] {
        while {[slew_over $inst $slew_target]} {
            regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size
            set larger [[ord::get_db] findMaster $family[expr {2 * $size}]]
            if {$larger eq "NULL"} break
            $inst swapMaster $larger
            incr constant_resized
        }
    }
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2 -skip_cell_moves
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal \
        -skip_cell_moves

    # Cells that kept their size are locked, so that only new and resized cells find new places.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 2]} {
            dict set changed $inst 1
        }
    }
    restore_rules $lifted
    puts "REPORT round $round: [dict size $changed] cells new or resized, $constant_resized steps up in constant trees"
    if {![dict size $changed]} {
        global_route -end_incremental
        break
    }
    set status {}
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        if {![dict exists $changed $inst] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    check_placement

    # Wires of every net on a new, resized or moved cell are removed, so that the router joins the
    # new pins.
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $changed $inst]} {
            lassign [dict get $before $name] location orient
            if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "REPORT round $round: [dict size $nets] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $results/9_final_drc.rpt -verbose 1

    set antenna_nets [check_antennas]
    if {$antenna_nets > 0} {
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $results/9_final_drc.rpt -verbose 1
        set antenna_nets [check_antennas]
    }
    puts "REPORT round $round: antenna nets $antenna_nets"

    write_parasitics
}

# CHANGES AGAINST THE A LAYOUT
set added 0
set resized 0
set moved 0
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        continue
    }
    lassign [dict get $placed $name] location orient master
    if {![[$inst getMaster] isBlock]} { incr cells }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        if {[[$inst getMaster] isBlock]} { error "memory $name moved" }
        incr moved
    }
}
set removed [expr {[dict size $placed] - ([llength [$block getInsts]] - $added)}]
puts [format "REPORT eco cells added %d, removed %d, resized %d, moved %d of %d (%.3f%%)" $added $removed $resized \
    $moved $cells [expr {100.0 * $moved / $cells}]]

# SPARE CELLS
# The ECO must leave every spare cell where it was, at its size and on its group's tie nets.
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g\d+)_} $name -> group]} continue
    incr spares
    lassign [dict get $placed $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        error "the ECO moved or resized spare cell $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![regexp "^${group}_(low|high)\$" [$net getName]]} { error "the ECO connected spare cell $name to [$net getName]" }
    }
}
puts "REPORT eco spare cells untouched: $spares"

# FILL
# Plain fill cells only, because decap cells break rule M1.b beside some neighbours.
filler_placement $fillers
global_connect
check_placement
save_stage 9_final
write_verilog -remove_cells $fillers $results/9_final.v

# PARASITICS BY CORNER
write_parasitics

report_clock_skew
source [file dirname [info script]]/../flow/report.tcl
puts "REPORT ruled nets [write_rules $results/9_final.rules], held nets [write_held_nets $results/9_final.held]"
report_clock_wires


# The equivalence check compares a copy without the scan outputs, which the RTL ties low.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $fillers $results/9_final_functional.v

source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/5_place.odb
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MEMORY CLOCK PINS
# The memories' input hold (0.7 to 1.05 ns at slow) is longer than a flop's clock to output, so each
# memory is clocked about 0.5 ns ahead of the registers that drive it. Their clock pins leave the net
# while the tree is built, and are tapped from an upper level of it afterwards.
set memory_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    dict set memory_taps $inst [$pin getNet]
    $pin disconnect
}

# CLK_CORE TRUNK
# The port sits on the south edge below the way past the column enable bank, and the builder put its
# first branch point at the bank's east end, where global routing was over its adjusted capacity. The
# trunk is placed first instead: a buffer at the port, one halfway to the bank and one above it, on
# the middle line of the way between the bank and the east stack. Its nets are held, and the tree
# is built below the last buffer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { set enable_box [$inst getBBox] }
}
set east_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > [$enable_box xMax]} { set east_left [expr {min($east_left, [$box xMin])}] }
}
set port_box [[$block findBTerm clk_core] getBBox]
set way_x [expr {([$enable_box xMax] + $east_left) / 2.0 / $dbu}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk [list [list $port_x 12.0] [list $way_x [expr {[$enable_box yMin] / 2.0 / $dbu}]] \
    [list $way_x [expr {[$enable_box yMax] / double($dbu) + 80.0}]]]
set loads [[$block findBTerm clk_core] getNet]
foreach location $trunk index {0 1 2} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$loads getName]] \
        -location $location -buffer_name clk_core_trunk_buffer_$index -net_name clk_core_trunk_$index]]
    $inst rename clk_core_trunk_buffer_$index
    set loads [[$inst findITerm X] getNet]
}
# Each insertion goes between the driver and the loads, so the nets take their names in order here.
set net [[$block findBTerm clk_core] getNet]
foreach index {0 1 2} {
    set inst [$block findInst clk_core_trunk_buffer_$index]
    $inst setDoNotTouch 1
    if {[$net getName] ne "clk_core"} {
        $net rename clk_core_trunk_[expr {$index - 1}]
        $net setDoNotTouch 1
    }
    puts [format "TRUNK %s at %.1f %.1f um" [$inst getName] {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
    set net [[$inst findITerm X] getNet]
}
$net rename clk_core_trunk_2
detailed_placement

# TREES
# The Liberty fanout limit of 8 holds on the tree too. The bound on skew keeps the builder from
# spending skew on data paths, which would move the port registers away from the mean. The builder
# assigns no routing rule, since the rules go on by name after the last repair below. The cells are
# named: left to choose at 7.143 ns, the builder kept to buffers alone, whose levels below the clock
# gates are slower than inverter pairs, and the insertion delay rose by 0.12 ns at slow to 1.87 ns,
# over a quarter of the period.
source [file dirname [info script]]/../tools/estimates.tcl
use_extraction_estimates
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.08 -apply_ndr none \
    -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2}

# A clock with a handful of sinks can be left without a buffer, which sign-off counts as no tree.
foreach clock {clk_core clk_ring} {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv)} [$master getName]]} {
            puts "TREE $clock still drives [[$iterm getInst] getName] directly; buffering the net"
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
            break
        }
    }
}

# Mean clock arrival at slow, midway between early and late, of the rising edge at a pin
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Ungated nets of the clk_core tree with the polarity of the clock, room for one more load and fewer
# than three memory taps. The trunk's nets and the taps' own nets are left out: five taps on the trunk's
# last net slowed its buffer by 0.12 ns, which the whole tree's insertion delay took on.
proc tree_nets {block} {
    set found {}
    set queue [list [[$block findBTerm clk_core] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set loads 0
        set taps 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {_u_(macro|lower|upper)_clock} [$inst getName]]} { incr taps }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]
                }
            }
        }
        if {!$inverted && $loads < 8 && $taps < 3 && ![$net isDoNotTouch] && ![string match clk_core_trunk_* [$net getName]]
                && ![regexp {_u_(macro|lower|upper)_clock} [$net getName]]} {
            lappend found $net
        }
    }
    return $found
}

# MEMORY CLOCK TAPS
# The window banks' read (clock to DOUT 6.42 to 6.73 ns at slow) needs about 0.3 ns of lead at
# 7.143 ns with margin, so their taps aim at 0.62 ns. Routed leads have come out 0.1 ns below to
# 0.13 ns above the aim, against a 50% limit of about 0.82 ns of the insertion delay, so a higher aim
# put a bank over it. The lead comes from tapping the memory earlier, never from delaying the registers.
# The column enable bank's read (5.15 to 5.30 ns) keeps its aim of 0.55 ns, which also keeps hold
# repair at its inputs small. A tap sits beside the driver of the net it taps and drives the long
# wire to its memory itself: placed at the memories, five taps on one upper net slowed half the tree
# by 0.1 ns after routing.
#
# A derivative whose taps reach across its macro channels can give each tap that reaches farther than
# TAP_REPEATER_REACH (um) a repeater beside its memory, so that the long wire ends on a buffer input
# instead of the memory's clock pin, whose transition limit is 0.38 ns at fast.
set tap_repeater_reach 0
if {[info exists ::env(TAP_REPEATER_REACH)]} { set tap_repeater_reach $::env(TAP_REPEATER_REACH) }

proc make_tap {clock_pin net name location size repeater} {
    $clock_pin connect $net
    set tap [insert_buffer -buffer_cell sg13g2_buf_$size -load_pins [list [get_pins [pin_name $clock_pin]]] \
        -location $location -buffer_name $name -net_name $name]
    set cells [list [sta::sta_to_db_inst $tap]]
    if {$repeater} {
        set pin_box [$clock_pin getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_pins [pin_name $clock_pin]]] \
            -location $pin_location -buffer_name ${name}_repeater -net_name ${name}_repeater]
        lappend cells [sta::sta_to_db_inst $buffer]
    }
    return $cells
}

# Undo a trial tap, from the memory's side back to the tree net.
proc remove_tap {clock_pin cells} {
    foreach cell [lreverse $cells] {
        set net [$clock_pin getNet]
        $clock_pin disconnect
        set input [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        if {$cell ne [lindex $cells 0]} { $clock_pin connect $input }
    }
}

estimate_parasitics -placement
set tap_delay 0.12
dict for {memory old_net} $memory_taps {
    set lead [expr {[string match "u_window.*" [$memory getName]] ? 0.62 : 0.55}]
    set clock_pin [$memory findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The registers that drive the memory's inputs
    set arrivals {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[$driver findITerm CLK] eq "NULL" || [[$driver getMaster] isBlock]} continue
            set at [rise_arrival [pin_name [$driver findITerm CLK]]]
            if {$at ne ""} { dict set arrivals [$driver getName] $at }
        }
    }
    if {![dict size $arrivals]} { error "no clocked register drives [$memory getName]" }
    set bank [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set target [expr {$bank - $lead}]

    # Tree nets ranked by how near their driver output, plus a tap cell, comes to the target; far
    # nets pay for their wire at 0.2 ps/um. The best few are tried with the tap in place.
    set ranked {}
    foreach net [tree_nets $block] {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        set at [rise_arrival [pin_name $driver]]
        if {$at eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set delay [expr {$tap_delay + ($tap_repeater_reach > 0 && $distance > $tap_repeater_reach ? $tap_delay : 0)}]
        lappend ranked [list [expr {abs($at + $delay + 0.0002 * $distance - $target) + 0.0002 * $distance}] $net \
            [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $distance]
    }
    if {![llength $ranked]} { error "no tree net to tap for [$memory getName]" }
    set name "[string map {. _ [ _ ] _ \\ {}} [$memory getName]]_clock"
    set best ""
    set best_error 1e9
    foreach item [lrange [lsort -real -index 0 $ranked] 0 2] {
        lassign $item - net location distance
        set repeater [expr {$tap_repeater_reach > 0 && $distance > $tap_repeater_reach}]
        foreach size {8 16} {
            set cells [make_tap $clock_pin $net $name $location $size $repeater]
            estimate_parasitics -placement
            set error [expr {abs($bank - [rise_arrival [pin_name $clock_pin]] - $lead)}]
            if {$error < $best_error} {
                set best_error $error
                set best [list $net $location $size $distance $repeater]
            }
            remove_tap $clock_pin $cells
        }
    }

    lassign $best net location size distance repeater
    set cells [make_tap $clock_pin $net $name $location $size $repeater]
    foreach cell $cells { $cell setDoNotTouch 1 }
    set tap [lindex $cells 0]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
    estimate_parasitics -placement
    set memory_at [rise_arrival [pin_name $clock_pin]]
    puts [format "TAP %s on %s by %s%s over %.0f um: bank registers %.3f ns (%d), memory %.3f ns, lead %.3f ns" \
        [$memory getName] [$net getName] [[$tap getMaster] getName] [expr {$repeater ? " and a repeater" : ""}] \
        $distance $bank [dict size $arrivals] $memory_at [expr {$bank - $memory_at}]]
}
detailed_placement

# PORT BUDGETS AND REPAIR
# The port delays count from the mean arrival of the tree that now stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 8
detailed_placement
check_placement

# ROUTING RULES
# Assigned after the last repair that sizes or buffers the trees, since repairs on ruled clock nets
# were seen to stop the router.
source [file dirname [info script]]/net_classes.tcl
assign_rules
write_rules $results/6_cts.rules

save_stage 6_cts
report_clock_skew
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

# RESET TREES
# Left to the repairs, the synchronized resets reached their registers through chains of 20 and more
# buffers. Each reset's distribution net gets a tree planned from this placement instead: clusters of
# at most 8 loads (the Liberty fanout limit), a buffer at each cluster's centroid, levels up to a
# root beside the net's driver. The core and ring resets count, and so do the two nets behind the
# ands that join each with the other domain's reset for the handshake registers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memory_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc is_buffer {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets driven by the bypass muxes and reset ands that a net reaches through buffers
proc gates_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst]} {
                if {[driven_net $inst] ne "NULL"} { lappend queue [driven_net $inst] }
            } elseif {([regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}) || ([regexp {^sg13g2_and2_} $master] && $pin in {A B})} {
                if {[driven_net $inst] ne "NULL"} { lappend found [driven_net $inst] }
            }
        }
    }
    return $found
}

# DISTRIBUTION NETS
set distribution {}
foreach domain {core ring} {
    set second_stage ""
    foreach inst [$block getInsts] {
        if {[string match "u_${domain}_reset_sync.second_stage*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
            set second_stage $inst
        }
    }
    if {$second_stage eq ""} { error "no second stage of u_${domain}_reset_sync" }
    set reset [gates_behind [[$second_stage findITerm Q] getNet]]
    if {[llength $reset] != 1} { error "u_${domain}_reset_sync reaches [llength $reset] bypass gates, not one" }
    dict set distribution ${domain}_reset [lindex $reset 0]
    set joined [gates_behind [lindex $reset 0]]
    if {[llength $joined] > 1} { error "the $domain reset reaches [llength $joined] reset ands, not one" }
    if {[llength $joined]} { dict set distribution ${domain}_handshake_reset [lindex $joined 0] }
}

# CLUSTERS
# A point is {iterm x y}, in microns.
proc point_of {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Half perimeter of the points' box
proc span {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# No vertical layer crosses a memory, so a net with loads above and below one runs round its end: up
# to 5.8 times its span on the column enable bank. A cluster with loads straight above and below a
# memory is therefore cut across that memory, at the cut nearest the proportional place that the
# fanouts allow. Returns the count of points below the cut, or nothing.
proc cut_across_memory {points low high middle} {
    global memory_boxes
    set best ""
    foreach box $memory_boxes {
        lassign $box left bottom right top
        set below 0
        set under 0
        set over 0
        foreach point $points {
            lassign $point - x y
            if {$y < ($bottom + $top) / 2.0} { incr below }
            if {$x >= $left && $x <= $right} {
                if {$y < $bottom} { incr under } elseif {$y > $top} { incr over }
            }
        }
        if {!$under || !$over || $below < $low || $below > $high} continue
        if {$best eq "" || abs($below - $middle) < abs($best - $middle)} { set best $below }
    }
    return $best
}

# Bisection across the longer side of the box into parts of at most capacity points each. The cut
# goes into the widest gap within 15% of the proportional place, so that a cluster does not straddle
# a memory or the notch.
proc split_points {points parts capacity} {
    set count [llength $points]
    set parts [expr {min($parts, $count)}]
    if {$parts <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$parts / 2}]
    set middle [expr {round(double($count) * $first / $parts)}]
    set low [expr {max($first, $count - ($parts - $first) * $capacity)}]
    set high [expr {min($count - ($parts - $first), $first * $capacity)}]
    set cut [expr {min(max($middle, $low), $high)}]
    set across [cut_across_memory $points $low $high $middle]
    if {$across ne ""} {
        set sorted [lsort -real -index 2 $points]
        return [concat [split_points [lrange $sorted 0 [expr {$across - 1}]] $first $capacity] \
            [split_points [lrange $sorted $across end] [expr {$parts - $first}] $capacity]]
    }
    set reach [expr {int(0.15 * $count)}]
    set low [expr {max($low, $middle - $reach)}]
    set high [expr {min($high, $middle + $reach)}]
    set widest -1.0
    for {set index $low} {$index <= $high} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($index - $middle) < abs($cut - $middle))} {
            set widest $gap
            set cut $index
        }
    }
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first $capacity] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $first}] $capacity]
}

# Fanout of each level from the top. Every cluster of a level is cut into the same number of parts,
# so every load sits at the same depth. A level whose widest cluster spans more than the limit is
# halved, which keeps the long upper wires to two loads; below that, the fewest levels of at most 8
# parts bring every cluster down to 6 loads. The leaves can take 8, and the room between leaves the
# cuts free to go across a memory.
proc level_fanouts {points limit} {
    set fanouts {}
    set clusters [list $points]
    while {[tcl::mathfunc::max {*}[lmap cluster $clusters { llength $cluster }]] > 6} {
        set need [expr {([tcl::mathfunc::max {*}[lmap cluster $clusters { llength $cluster }]] + 5) / 6}]
        if {[tcl::mathfunc::max {*}[lmap cluster $clusters { span $cluster }]] > $limit} {
            set parts 2
        } else {
            for {set levels 1} {8 ** $levels < $need} {incr levels} {}
            set parts [expr {max(2, ($need + 8 ** ($levels - 1) - 1) / 8 ** ($levels - 1))}]
        }
        lappend fanouts $parts
        set clusters [concat {*}[lmap cluster $clusters { split_points $cluster $parts [expr {([llength $cluster] + $parts - 1) / $parts}] }]]
    }
    return $fanouts
}

# The output net takes the given name, which insert_buffer would make unique with a number, and the
# buffer the same name with "buffer" for "tree". A buffer and a net of one name were seen to break
# the parasitics' name map.
proc insert_named {iterms x y name} {
    set buffer [string map {_tree_ _buffer_ _tree _buffer} $name]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
        -location [list $x $y] -buffer_name $buffer -net_name $name]]
    $inst rename $buffer
    [driven_net $inst] rename $name
    return $inst
}

# A buffer at the centroid of its cluster for every cluster of the plan, from the leaves up. Level 1
# drives the registers.
proc build_tree {tree points fanouts} {
    global buffers counts
    set level [expr {[llength $fanouts] + 1}]
    if {[llength $fanouts]} {
        set capacity [expr {8 * [tcl::mathop::* {*}[lrange $fanouts 1 end]]}]
        set points [lmap part [split_points $points [lindex $fanouts 0] $capacity] { build_tree $tree $part [lrange $fanouts 1 end] }]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    dict incr counts ${tree}_L$level
    set inst [insert_named [lmap point $points { lindex $point 0 }] $x $y ${tree}_L${level}_[dict get $counts ${tree}_L$level]]
    dict lappend buffers $tree $inst
    list [$inst findITerm A] $x $y
}

# TREES
# Clusters wider than 1,000 um of half perimeter are halved.
set buffers {}
set counts {}
dict for {reset net} $distribution {
    set tree ${reset}_tree

    # Earlier buffering removed, every load back on the driver's net
    set loads {}
    set removed {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { error "inverter [$inst getName] on the $reset net" }
                lappend removed $inst
                if {[driven_net $inst] ne "NULL"} { lappend queue [driven_net $inst] }
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $removed {
        set output [driven_net $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }

    # Levels of the plan, and the root beside the driver
    set points [lmap iterm $loads { point_of $iterm }]
    set fanouts [level_fanouts $points 1000.0]
    set top [build_tree $tree $points $fanouts]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [point_of $iterm] - x y }
    }
    dict lappend buffers $tree [insert_named [list [lindex $top 0]] $x $y ${tree}_root]
    puts "RESET $reset: [llength $loads] loads on [$net getName], [llength $removed] buffers removed,\
        [llength [dict get $buffers $tree]] placed in [expr {[llength $fanouts] + 2}] levels, fanouts from the top [join $fanouts { }]"
}

# SIZING
# A buffer goes up a size while the slowest edge at its loads, at either corner, is over 0.25 ns,
# which leaves room for the detours that routing adds. Long upper wires can stay above that.
proc worst_slew {inst} {
    set worst 0.0
    foreach iterm [[driven_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    return $worst
}

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set placed [concat {*}[dict values $buffers]]
for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach inst $placed {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {[worst_slew $inst] > 0.25 && $size < [llength $sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
            incr raised
        }
    }
    if {!$raised} break
}

# A long net is weakly held at its far end, and the router's crosstalk estimate flagged buf_2 drivers
# of 500 um and more. The length is taken as the sum of the distances from the driver to each load,
# since half the perimeter underrates a net of several loads: a buf_2 of one 534 um level-2 net
# passed a rule on half the perimeter. Each buffer is at least buf_4 beyond 150 um, buf_8 beyond
# 300 um and buf_16 beyond 600 um.
proc star_length {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [point_of $iterm] } else { lappend loads [point_of $iterm] }
    }
    set length 0.0
    foreach load $loads {
        set length [expr {$length + abs([lindex $load 1] - [lindex $driver 1]) + abs([lindex $load 2] - [lindex $driver 2])}]
    }
    return $length
}
set strengthened 0
foreach inst $placed {
    set span [star_length [driven_net $inst]]
    set need [expr {$span > 600 ? 3 : $span > 300 ? 2 : $span > 150 ? 1 : 0}]
    if {[lsearch $sizes [[$inst getMaster] getName]] < $need} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $need]]
        incr strengthened
    }
}
puts "RESET drivers raised for their span: $strengthened"
estimate_parasitics -placement
dict for {tree insts} $buffers {
    set cells {}
    foreach inst $insts { dict incr cells [[$inst getMaster] getName] }
    set worst [tcl::mathfunc::max {*}[lmap inst $insts { worst_slew $inst }]]
    puts [format "RESET %s: %s, slowest edge at a load %.3f ns" $tree [join [lsort -stride 2 $cells] { }] $worst]
}

# HOLDING
# The trees are held against later repairs. Freed after detailed placement, the trees lost their
# plan to the next repair_design, which changed 154 of their 499 nets: fanout buffers under leaves of
# 8 loads and 44 drivers cut down to buf_1. Held nets get no help from the repairs, so the sizing
# above must meet the slew, capacitance and fanout limits at both corners by itself.
foreach inst $placed {
    $inst setDoNotTouch 1
    [driven_net $inst] setDoNotTouch 1
}

# The buffers stay where the plan put them through the second placement, which otherwise slides a
# buffer along its nets wherever the wire length stays the same.
foreach inst $placed { $inst setPlacementStatus FIRM }
dict for {reset net} $distribution { $net setDoNotTouch 1 }

# So do the gates that drive the distribution nets, beside which the roots were put. Left free at
# 7.143 ns, the core reset's bypass mux slid 290 um from its root, and that mux2_2 net was flagged
# at 0.66 of the supply.
set reset_drivers {}
dict for {reset net} $distribution {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver getPlacementStatus] eq "PLACED"} {
            $driver setPlacementStatus FIRM
            lappend reset_drivers $driver
        }
    }
}

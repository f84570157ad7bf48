# SHARED TIE CELLS
# Every tied pin came out of synthesis with a tie cell of its own. Once the placements have placed
# the loads, pins that lie close together share one tie cell: at most tie_fanout pins, whose bounding
# box has a half perimeter of at most tie_reach. The spare groups keep their own tie cells. The new
# nets and cells are held, so that no later repair buffers or merges them. A trial build can set
# other values through TIE_FANOUT and TIE_REACH, which the stage's stamp does not see.
set tie_fanout [expr {[info exists ::env(TIE_FANOUT)] ? $::env(TIE_FANOUT) : 8}]
set tie_reach [expr {[info exists ::env(TIE_REACH)] ? double($::env(TIE_REACH)) : 50.0}]   ;# um, half perimeter

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LOADS
set ties {}
set ties_before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_g* [$inst getName]]} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { error "tie cell [$inst getName] drives a port" }
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend ties $master [list $iterm $x $y]
    }
    dict lappend ties_before $master $inst
}

# Greedy clusters. Loads are kept in buckets of the reach. Seeds are taken column by column from the
# south-west, and each seed takes its nearest free neighbours while the box stays within reach.
proc tie_clusters {loads fanout reach} {
    set buckets {}
    set order {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
        lassign [lindex $loads $index] - x y
        dict lappend buckets "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" $index
        lappend order [list [expr {int($x / $reach)}] $y $index]
    }
    set taken [lrepeat [llength $loads] 0]
    set clusters {}
    foreach seed [lsort -integer -index 0 [lsort -real -index 1 $order]] {
        set seed [lindex $seed 2]
        if {[lindex $taken $seed]} continue
        lassign [lindex $loads $seed] - seed_x seed_y
        set near {}
        set bx [expr {int($seed_x / $reach)}]
        set by [expr {int($seed_y / $reach)}]
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
                if {![dict exists $buckets "$i $j"]} continue
                foreach other [dict get $buckets "$i $j"] {
                    if {$other == $seed || [lindex $taken $other]} continue
                    lassign [lindex $loads $other] - x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $reach} { lappend near [list $distance $other] }
                }
            }
        }
        set members [list $seed]
        lset taken $seed 1
        lassign [list $seed_x $seed_x $seed_y $seed_y] left right bottom top
        foreach item [lsort -real -index 0 $near] {
            if {[llength $members] >= $fanout} break
            set other [lindex $item 1]
            lassign [lindex $loads $other] - x y
            set new_left [expr {min($left, $x)}]
            set new_right [expr {max($right, $x)}]
            set new_bottom [expr {min($bottom, $y)}]
            set new_top [expr {max($top, $y)}]
            if {$new_right - $new_left + $new_top - $new_bottom > $reach} continue
            lassign [list $new_left $new_right $new_bottom $new_top] left right bottom top
            lappend members $other
            lset taken $other 1
        }
        lappend clusters $members
    }
    return $clusters
}

# OLD TIE CELLS
# Blocks are held, so a memory pin is freed for the move and held again.
proc move_load {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    if {$held} { $inst setDoNotTouch 1 }
}

# NEW TIE CELLS
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_area 0.0
set longest 0.0
set count 0
foreach master [lsort [dict keys $ties]] {
    set loads [dict get $ties $master]
    set kind [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
    set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set cell [[ord::get_db] findMaster $master]
    set old_nets {}
    foreach inst [dict get $ties_before $master] {
        lappend old_nets [[$inst findITerm $pin] getNet]
        odb::dbInst_destroy $inst
    }
    set clusters [tie_clusters $loads $tie_fanout $tie_reach]
    set index 0
    foreach members $clusters {
        # A cell and a net of one name break netlist readers, so the cell's name says so.
        set name [format "tie_%s_%04d" $kind $index]
        set net [odb::dbNet_create $block $name]
        set tie [odb::dbInst_create $block $cell ${name}_cell]
        [$tie findITerm $pin] connect $net
        set sum_x 0.0
        set sum_y 0.0
        set xs {}
        set ys {}
        foreach member $members {
            lassign [lindex $loads $member] iterm x y
            move_load $iterm $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set longest [expr {max($longest, $span)}]
        set x [expr {round($sum_x / [llength $members] * $dbu / $site_width) * $site_width}]
        set y [expr {round($sum_y / [llength $members] * $dbu)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getHeight])}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        set tie_area [expr {$tie_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        incr index
    }
    foreach net $old_nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts [format "TIE %s: %d pins on %d tie cells, %d before" $kind [llength $loads] [llength $clusters] \
        [llength [dict get $ties_before $master]]]
    incr count [llength $clusters]
}
puts [format "TIE %d shared tie cells, %.0f um2, widest cluster %.1f um of half perimeter (fanout %d, reach %.0f um)" \
    $count $tie_area $longest $tie_fanout $tie_reach]

# The new cells take their supplies from the grid's connections.
global_connect

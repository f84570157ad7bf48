# SPARE CELLS
# Groups of spare gates for metal-only changes, fixed on rows that are still free once the bank
# registers are placed. Groups stand on a staggered lattice over the standard-cell rows, twice as
# dense within 300 um of the inside corner, where the aligner, the generator's loop group and the
# output FIFO sit. Row samples that the lattice leaves out of reach, beside the memories and in
# their channels, are then covered greedily. A register anywhere on a row is so within 100 um of
# a group.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set spare_cells {
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_2
    buf_0 sg13g2_buf_1 buf_1 sg13g2_buf_2
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    nand4 sg13g2_nand4_1 nor4 sg13g2_nor4_1
    aoi22 sg13g2_a22oi_1 mux sg13g2_mux2_1
    reg sg13g2_dfrbpq_1
    tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set reach 93.0                 ;# um from a group's cells, less half the sample spacing of 100
set lattice_x 195.0            ;# a staggered lattice of this pitch covers within 93 um
set lattice_y 150.0
set snap 25.0
set corner_zone 300.0
set sample_step 10.0
set candidate_step 15.0
set bucket 100.0

set group_width 0
foreach {role master} $spare_cells { incr group_width [[$db findMaster $master] getWidth] }
set half_width [expr {$group_width / 2.0 / $dbu}]

# FREE ROW SPANS
# Fixed cells (the bank registers) split each row into free spans.
set fixed_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set blocked [expr {[dict exists $fixed_by_row $y] ? [lsort -integer -index 0 [dict get $fixed_by_row $y]] : {}}]
    foreach item $blocked {
        lassign $item left right
        if {$right <= [$box xMin] || $left >= [$box xMax]} continue
        if {$left > $start} { lappend spans [list $y $start $left [$row getOrient] [$box xMin]] }
        set start [expr {max($start, $right)}]
    }
    if {[$box xMax] > $start} { lappend spans [list $y $start [$box xMax] [$row getOrient] [$box xMin]] }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# SAMPLES AND CANDIDATES
# Samples, on every second row and 10 um apart, stand for the places a register can take.
# Candidates are group places on free spans, both kept in buckets of 100 um.
set notch [[lindex [$block getBlockages] 0] getBBox]
set corner_x [expr {[$notch xMin] / double($dbu)}]
set corner_y [expr {[$notch yMin] / double($dbu)}]
proc bucket_of {x y} { return "[expr {int($x / $::bucket)}] [expr {int($y / $::bucket)}]" }
set samples {}
set sample_buckets {}
set candidates {}
set candidate_buckets {}
set candidate_rows [expr {max(1, int($candidate_step * $dbu / $row_height))}]
foreach span $spans {
    lassign $span y left right orient origin
    set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set row_index [expr {$y / $row_height}]
    set y_um [expr {($y + $row_height / 2.0) / $dbu}]
    if {$row_index % 2 == 0} {
        for {set x [expr {$left / double($dbu) + $sample_step / 2}]} {$x < $right / double($dbu)} {set x [expr {$x + $sample_step}]} {
            dict lappend sample_buckets [bucket_of $x $y_um] [llength $samples]
            lappend samples [list $x $y_um]
        }
    }
    if {$row_index % $candidate_rows == 0} {
        set step [expr {round($candidate_step * $dbu / $site_width) * $site_width}]
        for {set x $left} {$x + $group_width <= $right} {incr x $step} {
            set center_x [expr {($x + $group_width / 2.0) / $dbu}]
            dict lappend candidate_buckets [bucket_of $center_x $y_um] [llength $candidates]
            lappend candidates [list $y $x $orient $center_x $y_um]
        }
    }
}
set covered [lrepeat [llength $samples] 0]

# Samples within reach of a candidate's cells
proc reached {index} {
    global candidates samples sample_buckets covered reach half_width bucket
    lassign [lindex $candidates $index] y x orient center_x center_y
    set found {}
    set span [expr {int(ceil(($reach + $half_width) / $bucket))}]
    lassign [bucket_of $center_x $center_y] bx by
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {![dict exists $sample_buckets "$i $j"]} continue
            foreach sample [dict get $sample_buckets "$i $j"] {
                if {[lindex $covered $sample]} continue
                lassign [lindex $samples $sample] sx sy
                if {hypot(max(0.0, abs($sx - $center_x) - $half_width), $sy - $center_y) <= $reach} { lappend found $sample }
            }
        }
    }
    return $found
}

set chosen {}
proc overlaps_chosen {index} {
    global chosen candidates group_width
    lassign [lindex $candidates $index] y x
    foreach other $chosen {
        lassign [lindex $candidates $other] other_y other_x
        if {$other_y == $y && abs($other_x - $x) < $group_width} { return 1 }
    }
    return 0
}
proc choose {index} {
    global chosen covered
    foreach sample [reached $index] { lset covered $sample 1 }
    lappend chosen $index
}

# LATTICE
# Each lattice point takes the nearest free candidate within 25 um; points over a memory take none.
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set points {}
for {set row 0} {$row * $lattice_y < $die_y} {incr row} {
    set shift [expr {$row % 2 ? $lattice_x / 2 : 0.0}]
    for {set x $shift} {$x < $die_x} {set x [expr {$x + $lattice_x}]} {
        set y [expr {$row * $lattice_y + $lattice_y / 4}]
        lappend points [list [expr {$x + $lattice_x / 4}] $y]
        set corner_x_point [expr {$x + $lattice_x * 3 / 4}]
        set corner_y_point [expr {$y + $lattice_y / 2}]
        if {hypot($corner_x_point - $corner_x, $corner_y_point - $corner_y) < $corner_zone} {
            lappend points [list $corner_x_point $corner_y_point]
        }
    }
}
foreach point $points {
    lassign $point px py
    set best ""
    set best_distance $snap
    lassign [bucket_of $px $py] bx by
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![dict exists $candidate_buckets "$i $j"]} continue
            foreach index [dict get $candidate_buckets "$i $j"] {
                lassign [lindex $candidates $index] y x orient center_x center_y
                set distance [expr {hypot($center_x - $px, $center_y - $py)}]
                if {$distance < $best_distance && ![overlaps_chosen $index]} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
    }
    if {$best ne ""} { choose $best }
}
set lattice_groups [llength $chosen]

# GREEDY COVER
# Gains only fall as samples are covered, so a candidate whose refreshed gain still leads is taken.
set gains {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
    set gain [llength [reached $index]]
    if {$gain > 0} { lappend gains [list $gain $index] }
}
while {[llength $gains]} {
    set gains [lsort -integer -decreasing -index 0 $gains]
    lassign [lindex $gains 0] stale index
    set gain [llength [reached $index]]
    if {$gain == 0 || [overlaps_chosen $index]} {
        set gains [lrange $gains 1 end]
        continue
    }
    set next [expr {[llength $gains] > 1 ? [lindex $gains 1 0] : 0}]
    if {$gain < $next} {
        lset gains 0 [list $gain $index]
        continue
    }
    choose $index
    set gains [lrange $gains 1 end]
}
set left_out [llength [lsearch -all -exact $covered 0]]
if {$left_out > 0} { error "SPARE $left_out row samples are out of reach of every group" }

# GROUPS
# Inputs sit on the group's own tie cells, the register's clock low and its reset released, and
# outputs are left open.
set groups 0
set spare_area 0
foreach index [lsort -integer $chosen] {
    lassign [lindex $candidates $index] y x orient
    set prefix [format "spare_g%03d" $groups]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {$role eq "tielo" || $role eq "tiehi"} {
                [$inst findITerm [expr {$role eq "tielo" ? "L_LO" : "L_HI"}]] connect [expr {$role eq "tielo" ? $low : $high}]
                break
            }
            if {[$mterm getIoType] ne "INPUT"} continue
            $iterm connect [expr {$role eq "reg" && [$mterm getName] eq "RESET_B" ? $high : $low}]
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr groups
}
global_connect
puts [format "SPARE %d groups (%d on the lattice), %d cells, %.0f um2, %d row samples" $groups $lattice_groups \
    [expr {$groups * [llength $spare_cells] / 2}] $spare_area [llength $samples]]

# RESET TREES AFTER THE SECOND PLACEMENT
# The second placement slides a tree buffer along its nets wherever the wire length stays the same. It
# once left a level-7 buffer 540 um from the two loads it was planned beside, on a net routed to
# 1,251 um that the crosstalk estimate flagged at 0.66 of the supply. Each tree buffer goes back to
# the centroid of its loads, from the leaves up, and is raised to the size that its span needs.
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {_reset_buffer_L(\d+)_\d+$} [$inst getName] -> level]} { lappend tree_buffers [list $level $inst] }
}
if {![llength $tree_buffers]} { error "no reset tree buffers to place" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set moved 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
    set inst [lindex $entry 1]
    set loads {}
    foreach iterm [[driven_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [point_of $iterm] }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 2 }]] / [llength $loads]}]
    set box [$inst getBBox]
    set x [expr {round(($x * $dbu - [$box getDX] / 2.0) / $site_width) * $site_width}]
    set y [expr {round($y * $dbu - [$box getDY] / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} { incr moved }
    $inst setLocation $x $y
}

set raised 0
set longest 0.0
foreach entry $tree_buffers {
    set inst [lindex $entry 1]
    set span [star_length [driven_net $inst]]
    set longest [expr {max($longest, $span)}]
    set need [expr {$span > 600 ? 3 : $span > 300 ? 2 : $span > 150 ? 1 : 0}]
    if {[lsearch $sizes [[$inst getMaster] getName]] < $need} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $need]]
        $inst setDoNotTouch 1
        incr raised
    }
}
puts [format "RESET tree buffers back at their loads' centroid: %d moved over 10 um, %d raised for their span, longest star %.0f um" \
    $moved $raised $longest]

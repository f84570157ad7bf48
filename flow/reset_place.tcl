# RESET TREES AFTER THE SECOND PLACEMENT
# Free in the second placement, a level-7 buf_8 slid 540 um from the two loads it was planned beside,
# onto a net routed to 1,251 um that the crosstalk estimate flagged at 0.66 of the supply. The tree
# buffers were held there as planned, and detailed placement now legalizes them. Each is raised to
# the size that its span needs after its loads have moved.
set raised 0
set firm 0
foreach inst [$block getInsts] {
    if {[regexp {_reset_buffer_(L\d+_\d+|root)$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr firm
    }
}
if {!$firm} { error "no reset tree buffer was held through the second placement" }
foreach inst $reset_drivers { $inst setPlacementStatus PLACED }
set longest 0.0
foreach inst [$block getInsts] {
    if {![regexp {_reset_buffer_(L\d+_\d+|root)$} [$inst getName]]} continue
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
puts [format "RESET tree buffers held through the second placement: %d, raised for their span: %d, longest star %.0f um" \
    $firm $raised $longest]

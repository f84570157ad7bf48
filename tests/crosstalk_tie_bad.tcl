# A copy of a layout in which one shared tie cell also takes the reset pins of five other tie nets,
# strung out eastward over about 800 um, which the crosstalk check must stop on.
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/net_classes.tcl
read_timing_views
set stage $::env(STAGE)
read_db $::env(START)/$stage.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Register tie nets by the place of their tie cell
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^tie_high_\d+_cell$} [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set registers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "RESET_B"} { set registers 0 }
    }
    if {!$registers} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst $net]
}
if {[llength $candidates] < 6} { error "only [llength $candidates] shared tie nets into reset pins" }

# The net nearest (300, 500) and those nearest each 160 um step east of it
proc nearest {candidates x y} {
    set best ""
    set best_distance 1e12
    foreach candidate $candidates {
        lassign $candidate cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}
lassign [nearest $candidates 300 500] start_x start_y tie long_net
set others {}
foreach step {160 320 480 640 800} {
    set other [nearest $candidates [expr {$start_x + $step}] $start_y]
    if {[lindex $other 3] eq $long_net || [lsearch -exact $others $other] >= 0} { error "no tie net near $step um east" }
    lappend others $other
}

global_route -start_incremental
$long_net setDoNotTouch 0
set moved 0
foreach other $others {
    lassign $other x y other_tie other_net
    $other_net setDoNotTouch 0
    foreach iterm [$other_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $long_net
        incr moved
    }
    $other_tie setDoNotTouch 0
    odb::dbInst_destroy $other_tie
    odb::dbNet_destroy $other_net
}
$long_net setDoNotTouch 1
global_route -end_incremental
puts [format "BAD %s now drives %d reset pins, %d of them moved from 5 tie nets up to %.0f um east" [$long_net getName] \
    [expr {[llength [$long_net getITerms]] - 1}] $moved [expr {[lindex $others end 0] - $start_x}]]

file mkdir $results
write_db $results/$stage.odb
write_def $results/$stage.def

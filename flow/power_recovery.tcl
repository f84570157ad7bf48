# POWER RECOVERY
# Combinational cells with slack to spare are sized down once the repairs are done. The router's own
# recovery was not used, because it took transitions past every limit and most of its runs were
# taken back whole.
source [file dirname [info script]]/net_classes.tcl

# Recovery times on placement estimates in the faster grade. The global-route estimates of this
# session gave some long nets half their extracted capacitance, and transitions read a median 0.12 ns
# below extraction. Placement estimates read 0.03 ns below (0.12 ns at the 90th percentile) and
# slack lower than extraction on the worst core paths, so a cell keeps 0.36 ns of slack (5% of
# 7.143 ns) here and at least that on extraction, which the final stage checks.
estimate_parasitics -placement
set recovery_slack 0.36
if {[info exists ::env(RECOVERY_KEPT_NS)]} { set recovery_slack $::env(RECOVERY_KEPT_NS) }

# Transition bound
# The B stepping's 0.8 ns less its ECO's 20% margin, less 0.12 ns for the estimates, so that the ECO
# has nothing of this to size back. Pins already over it may not get worse.
set recovery_slew 0.52
if {[info exists ::env(RECOVERY_SLEW_NS)]} { set recovery_slew $::env(RECOVERY_SLEW_NS) }
proc pins_over {bound} {
    set pins {}
    foreach pin [get_pins *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $bound} { dict set pins [get_full_name $pin] [list $pin $slew] }
    }
    return $pins
}
proc pins_worse {bound} {
    global over_before
    set pins {}
    dict for {name entry} [pins_over $bound] {
        lassign $entry pin slew
        if {![dict exists $over_before $name] || $slew > [lindex [dict get $over_before $name] 1] + 0.002} { dict set pins $name $pin }
    }
    return $pins
}
set over_before [pins_over $recovery_slew]

# Cells left as they are
# Registers stay, so that the clock pins' load on the tree does not change.
set block [ord::get_db_block]
set kept_nets [dict keys [clock_tree_nets]]
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} { lappend kept_nets [$net getName] }
}
set kept {}
foreach name $kept_nets {
    foreach iterm [[$block findNet $name] getITerms] { dict set kept [[$iterm getInst] getName] 1 }
}

proc worst_output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# The next size down in the same family
proc smaller_master {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [$master getName] -> family size]} { return NULL }
    set best NULL
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${family}_(\\d+)\$" [$other getName] -> other_size] && $other_size < $size && $other_size > $best_size} {
                set best $other
                set best_size $other_size
            }
        }
    }
    return $best
}

set candidates {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] || [dict exists $kept [$inst getName]]} continue
    if {[regexp {^sg13g2_(fill|decap|antenna|tie|dlygate|lgcp|slgcp|sighold)} [$master getName]]} continue
    if {[smaller_master $master] eq "NULL"} continue
    lappend candidates $cell
}

# The changed cells nearest before a pin: those that drive its net, or else those at the first level
# of unchanged cells before it that holds any, up to some levels. A weak cell passes on much of the
# transition at its input.
proc changed_upstream {pin levels} {
    global changed
    set pins [list $pin]
    for {set level 1} {$level <= $levels} {incr level} {
        set found {}
        set inputs {}
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]] {
                set inst [sta::sta_to_db_inst $driver]
                if {[dict exists $changed [$inst getName]]} {
                    lappend found [$inst getName]
                } elseif {![[$inst getMaster] isSequential]} {
                    lappend inputs {*}[get_pins -of_objects $driver -filter "direction == input"]
                }
            }
        }
        if {[llength $found]} { return $found }
        set pins $inputs
    }
    return {}
}

# PASSES
# Each pass steps every candidate with this much slack down one size. Any changed cell whose output
# then falls under the slack kept, or that takes a pin over the transition bound, goes back to its
# first size and is left there. A new master leaves its nets without parasitics until they are
# estimated again.
set changed {}
set settled {}
foreach threshold [list 3.0 2.0 1.5 1.0 0.6] {
    set stepped 0
    foreach cell $candidates {
        set inst [sta::sta_to_db_inst $cell]
        set smaller [smaller_master [$inst getMaster]]
        if {$smaller eq "NULL" || [dict exists $settled [$inst getName]] || [worst_output_slack $cell] < $threshold} continue
        if {![dict exists $changed [$inst getName]]} { dict set changed [$inst getName] [list $cell [$inst getMaster]] }
        $inst swapMaster $smaller
        incr stepped
    }
    estimate_parasitics -placement

    set slack_back 0
    set slew_back 0
    while {1} {
        set back {}
        dict for {name entry} $changed {
            if {[worst_output_slack [lindex $entry 0]] < $recovery_slack} { dict set back $name slack }
        }
        dict for {pin_name pin} [pins_worse $recovery_slew] {
            foreach load [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] {
                set name [[sta::sta_to_db_inst $load] getName]
                if {[dict exists $changed $name]} { dict set back $name slew }
            }
            foreach name [changed_upstream $pin 4] { dict set back $name slew }
        }
        if {![dict size $back]} break
        dict for {name reason} $back {
            lassign [dict get $changed $name] cell master
            [sta::sta_to_db_inst $cell] swapMaster $master
            dict unset changed $name
            dict set settled $name 1
            incr ${reason}_back
        }
        estimate_parasitics -placement
    }
    puts "REPORT recovery above $threshold ns: $stepped steps down, put back $slack_back for slack and $slew_back for transition"
}

# CHECK
set over_after [pins_worse $recovery_slew]
if {[dict size $over_after]} {
    error "recovery left [dict size $over_after] pins over $recovery_slew ns, such as [lindex [dict keys $over_after] 0]"
}
set resized 0
set area_saved 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name entry} $changed {
    set inst [$block findInst $name]
    set old [lindex $entry 1]
    incr resized
    set area_saved [expr {$area_saved + (double([$old getWidth]) - [[$inst getMaster] getWidth]) * [$old getHeight] / $dbu / $dbu}]
}
puts [format "REPORT recovery: %d cells sized down, %.0f um2 saved, worst setup slack %s ns" $resized $area_saved \
    [sta::format_time [sta::worst_slack_cmd max] 3]]
set recovered [open $results/7_groute.recovered w]
puts $recovered [join [lsort [dict keys $changed]] \n]
close $recovered
estimate_parasitics -global_routing

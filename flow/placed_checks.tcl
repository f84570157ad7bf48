source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/$::env(STAGE).odb

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each mode's file is read as sign-off reads it; a name that matches nothing is only a warning
# to the timer, so the warnings are collected and counted.
foreach sdc $::env(MODE_SDCS) {
    with_output_to_variable sdc_log { read_sdc $sdc }
    set misses [regexp -all -inline -line {^.*(?:not found|matches no|no objects|does nothing).*$} $sdc_log]
    foreach miss $misses { puts "CHECK $sdc: $miss" }
    if {[llength $misses]} { lappend failures "[llength $misses] names in $sdc match nothing" }
}

# UNCONSTRAINED ENDPOINTS
# In functional mode every register input and output port has a clocked check.
read_sdc [lindex $::env(MODE_SDCS) 0]
set setup_report $results/$::env(STAGE).check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set sections {}
foreach line [split [read $report_file] \n] {
    if {[regexp {^Warning} $line]} {
        set current $line
        dict set sections $current {}
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && [info exists current]} {
        dict lappend sections $current $item
    } elseif {[string trim $line] ne ""} {
        lappend failures "check_setup: unparsed line '$line'"
    }
}
close $report_file

# Spare registers have no clock by design; every other unclocked register fails.
set block [ord::get_db_block]
dict for {warning items} $sections {
    if {[string match {*unclocked register/latch pins*} $warning]} {
        set spares 0
        set others {}
        foreach item $items {
            set inst [$block findInst [file dirname $item]]
            if {$inst ne "NULL" && [is_spare_register $inst]} { incr spares } else { lappend others $item }
        }
        puts "CHECK timing setup: $spares unclocked spare registers passed over"
        if {![llength $others]} continue
        set warning "[llength $others] unclocked register pins that are not spares, such as [lindex $others 0]"
    }
    puts "CHECK timing setup: $warning"
    lappend failures "check_setup: $warning"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend failures "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 9} { lappend failures "found [llength $macros] macros, not 9" }

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net is one connected grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before detailed placement the cells are off their rows, so only the grid itself is checked.
set grid_options [expr {$::env(STAGE) eq "4_global" ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend failures "grid $net: $message" }
}

# VERDICT
foreach failure $failures { puts "CHECK FAIL $failure" }
if {[llength $failures]} {
    puts "CHECK FAIL [llength $failures] problems at $::env(STAGE)"
    exit 1
}
puts "CHECK PASS constraints, endpoints, macros and supplies at $::env(STAGE)"

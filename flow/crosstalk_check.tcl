source [file dirname [info script]]/net_classes.tcl
source [file dirname [info script]]/../tools/crosstalk.tcl

# CROSSTALK ESTIMATE
# Runs the router's estimate on the parasitics now loaded, writes each flagged net with its class,
# driver, length and main neighbours to the report, and stops the stage on a flagged clock or reset
# net unless told only to report.
proc check_crosstalk {stage report {mode fail}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_nets [clock_tree_nets]
    set reset_nets [reset_nets]
    set flags [crosstalk_flags]

    set output [open $report w]
    puts $output "# $stage: nets that the router's estimate flags, worst first"
    puts $output "# net share class driver length_um neighbours(fF)"
    set stopping {}
    foreach flag $flags {
        lassign $flag name share
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts $output [format "%s %.2f made-by-the-estimate's-own-repair - 0" $name $share]
            lappend stopping "$name (a buffer net of the estimate's own repair) [format %.2f $share]"
            continue
        }
        if {[dict exists $clock_nets $name]} {
            lassign [dict get $clock_nets $name] clock level kind
            set class "$clock/L$level/$kind"
        } elseif {[dict exists $reset_nets $name]} {
            set class "reset/D[lindex [dict get $reset_nets $name] 0]"
        } else {
            set class other
        }
        set driver -
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
        with_output_to_variable text { report_net_couplings -digits 2 [get_nets $name] }
        set neighbours {}
        foreach {- neighbour value} [regexp -all -line -inline {^\s+(\S+)\s+([0-9.]+)$} $text] {
            lappend neighbours [list $neighbour $value]
        }
        set neighbours [lrange [lsort -real -decreasing -index 1 $neighbours] 0 4]
        puts $output [format "%s %.2f %s %s %.0f %s" $name $share $class $driver $length [join [lmap item $neighbours { join $item : }] ,]]
        if {$class ne "other"} { lappend stopping "$name ($class) [format %.2f $share]" }
    }
    close $output

    set worst [expr {[llength $flags] ? [lindex $flags 0 1] : 0}]
    set total [expr {[info exists ::crosstalk_total] ? $::crosstalk_total : 0}]
    if {[llength $flags] < $total} { lappend stopping "[expr {$total - [llength $flags]}] nets the estimate did not name" }
    puts "REPORT crosstalk $stage: $total nets flagged, [llength $flags] named, [llength $stopping] of them clock or reset, worst share $worst"
    if {[llength $stopping] && $mode eq "fail"} {
        error "crosstalk: $stage has flagged clock or reset nets: [join $stopping {, }]"
    }
    return $flags
}

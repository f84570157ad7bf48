source [file dirname [info script]]/net_classes.tcl
source [file dirname [info script]]/../tools/crosstalk.tcl

# The estimate passes over nets that a tie cell holds, since the router's timer gives them no
# transition, so shared tie nets of the reset class are held to a routed length instead.
set tie_length_limit 200.0     ;# um

# CROSSTALK ESTIMATE
# Runs the router's estimate on the parasitics now loaded, writes each flagged net with its class,
# driver, length and main neighbours to the report, and stops the stage on a flagged clock or reset
# net, or on a tie net of the reset class over its length limit, unless told only to report.
proc check_crosstalk {stage report {mode fail}} {
    global tie_length_limit
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_nets [clock_tree_nets]
    set reset_nets [reset_nets]
    set tie_nets [tie_nets]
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
        } elseif {[dict exists $tie_nets $name]} {
            set class "reset/tie/[lindex [dict get $tie_nets $name] 1]"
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

    # TIE NETS
    puts $output "# tie nets of the reset class over $tie_length_limit um: net class loads length_um"
    set longest 0.0
    set longest_name -
    dict for {name entry} $tie_nets {
        lassign $entry loads kind
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            lappend stopping "$name (reset/tie/$kind) not routed"
            continue
        }
        set length [expr {[$wire getLength] / double($dbu)}]
        if {$length > $longest} {
            set longest $length
            set longest_name $name
        }
        if {$length > $tie_length_limit} {
            puts $output [format "%s reset/tie/%s %d %.0f" $name $kind $loads $length]
            lappend stopping [format "%s (reset/tie/%s) %.0f um" $name $kind $length]
        }
    }
    close $output
    puts [format "REPORT crosstalk %s: %d tie nets of the reset class, longest %s %.0f um, limit %.0f um" $stage \
        [dict size $tie_nets] $longest_name $longest $tie_length_limit]

    set worst [expr {[llength $flags] ? [lindex $flags 0 1] : 0}]
    set total [expr {[info exists ::crosstalk_total] ? $::crosstalk_total : 0}]
    if {[llength $flags] < $total} { lappend stopping "[expr {$total - [llength $flags]}] nets the estimate did not name" }
    puts "REPORT crosstalk $stage: $total nets flagged, [llength $flags] named, [llength $stopping] clock, reset or tie nets stop, worst share $worst"
    if {[llength $stopping] && $mode eq "fail"} {
        error "crosstalk: $stage has flagged clock, reset or tie nets: [join $stopping {, }]"
    }
    return $flags
}

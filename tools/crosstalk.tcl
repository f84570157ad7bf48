# The router's crosstalk estimate, as its design repair makes it: with every net held, the repair cures
# nothing and names the worst net that switching neighbours could flip, with its share of the supply.
# That net is then freed and the repair run again, until none is named, each time in a trial that is
# taken back. Returns {net share} pairs, worst first, and leaves the first count in ::crosstalk_total.
# The held state of every net is restored. The router prints a warning of the same text only once in
# a session, so this must be the session's first repair.
proc crosstalk_flags {} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET}} continue
        if {![$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 1
        }
    }
    set flags {}
    set freed {}
    unset -nocomplain ::crosstalk_total
    while {[llength $flags] < 500} {
        begin_trial
        with_output_to_variable text { repair_design }
        end_trial -undo
        if {![regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+) of the supply} \
                $text -> count name share]} {
            if {[regexp {RSZ-9971} $text]} { error "crosstalk: estimate not parsed: $text" }
            break
        }
        if {![info exists ::crosstalk_total]} { set ::crosstalk_total $count }
        set net [$block findNet $name]
        # A net that the trial's own repair made when it buffered a freed net can't be freed in turn.
        if {$net eq "NULL"} {
            lappend flags [list $name $share]
            break
        }
        lappend flags [list $name $share]
        $net setDoNotTouch 0
        lappend freed $net
    }
    foreach net $freed {
        if {[lsearch -exact $held $net] < 0} { $net setDoNotTouch 1 }
    }
    foreach net $held { $net setDoNotTouch 0 }
    return $flags
}

proc fail {message} {
    puts "reset-report: FAIL, $message"
    exit 1
}

# INPUTS
# One corner a session, so that each corner's figures come from its own views alone.
foreach name {CORNER DEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists ::env(MEMORIES)] && $::env(MEMORIES) ne ""} { set memories $::env(MEMORIES) }

# VIEWS
# The memories have no -40 C view, so their -55 C one stands in at the fast corner.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { fail "unknown corner $corner" }
lassign [dict get $views $corner] cells memory_suffix

if {[catch {
    read_liberty $platform/lib/$cells.lib
    foreach memory $memories { read_liberty $platform/lib/${memory}_$memory_suffix.lib }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach memory $memories { read_lef $platform/lef/$memory.lef }
    read_def $::env(DEF)
} message]} {
    fail "inputs not read: $message"
}

# DISTRIBUTION NETS
# Each reset leaves its synchronizer's second stage through the test bypass mux, whose output is the
# reset's distribution net. An and behind it joins the other domain's reset for the handshake
# registers. Buffers and inverters up to the registers belong to the net that drives them.
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    return ""
}

proc output_net {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { return [get_nets -quiet -of_objects $pin] }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend found $pin }
    }
    return $found
}

proc is_buffer {cell} { regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name] }

# Muxes and ands that a net reaches through buffers alone
proc gates_behind {net} {
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [loads $net] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name [get_property $pin lib_pin_name]
            if {[is_buffer $cell]} {
                set next [output_net $cell]
                if {$next ne ""} { lappend queue $next }
            } elseif {([regexp {^sg13g2_mux2_} $master] && $name in {A0 A1}) || ([regexp {^sg13g2_and2_} $master] && $name in {A B})} {
                lappend gates $cell
            }
        }
    }
    return $gates
}

set roots {}
foreach domain {core ring} {
    set second_stage ""
    foreach cell [get_cells -quiet u_${domain}_reset_sync.second_stage*] {
        if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} { set second_stage $cell }
    }
    if {$second_stage eq ""} { fail "no reset synchronizer u_${domain}_reset_sync in $::env(DEF)" }
    set net [get_nets -quiet -of_objects [pin_of $second_stage Q]]
    if {$net eq ""} { fail "u_${domain}_reset_sync drives no net" }
    set gates [gates_behind $net]
    if {[llength $gates] != 1} { fail "u_${domain}_reset_sync reaches [llength $gates] bypass gates, not one" }
    set root [output_net [lindex $gates 0]]
    if {$root eq ""} { fail "no reset net behind u_${domain}_reset_sync" }
    dict set roots ${domain}_reset [list $root [lindex $gates 0]]
    foreach gate [gates_behind $root] {
        set joined [output_net $gate]
        if {$joined ne ""} { dict set roots ${domain}_handshake_reset [list $joined $gate] }
    }
}

# SINKS
# The RESET_B pins below a distribution net, and the buffers on the way to them with the longest chain
proc cone {net level} {
    global sinks buffers depth
    set found 0
    foreach pin [loads $net] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
            set next [output_net $cell]
            if {$next ne "" && [cone $next [expr {$level + 1}]] > 0} {
                incr buffers
                incr found
            }
        } elseif {[get_property $pin lib_pin_name] eq "RESET_B"} {
            lappend sinks $pin
            set depth [expr {max($depth, $level)}]
            incr found
        }
    }
    return $found
}

set trees {}
dict for {label item} $roots {
    lassign $item root gate
    set sinks {}
    set buffers 0
    set depth 0
    cone $root 0
    if {![llength $sinks]} { fail "no RESET_B pin on the $label net [get_full_name $root]" }
    dict set trees $label [list $root $gate $sinks $buffers $depth]
}

# CONSTRAINTS AND PARASITICS
# The constraints' derating stays in, so that the slacks are those that sign-off sees.
if {[catch {read_sdc $::env(SDC)} message]} { fail "constraints not read: $message" }
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {[catch {read_spef $::env(SPEF)} message]} { fail "parasitics not read: $message" }
    set wires "parasitics $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# FIGURES
# Reset release is the rising edge at RESET_B, which recovery and removal check. The timing graph is
# built by the first report, and pin properties read before it crash the timer.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { fail "no $property at [get_full_name $pin]" }
    return $value
}

set lines [list "corner $corner, $wires, reset release at RESET_B in ns, with the constraints' derating" \
    [format "%-24s %6s %7s %5s %8s %8s %8s %8s %9s %9s" reset sinks buffers depth "min at" "max at" spread slew recovery removal]]
set paths {}
dict for {label tree} $trees {
    lassign $tree root gate sinks buffers depth
    set arrivals [lmap pin $sinks { figure $pin arrival_max_rise }]
    set slews [lmap pin $sinks { figure $pin slew_max }]
    set recovery [lmap pin $sinks { figure $pin slack_max_rise }]
    set removal [lmap pin $sinks { figure $pin slack_min_rise }]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-24s %6d %7d %5d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $label [llength $sinks] $buffers $depth \
        $early $late [expr {$late - $early}] [tcl::mathfunc::max {*}$slews] \
        [tcl::mathfunc::min {*}$recovery] [tcl::mathfunc::min {*}$removal]]
    lappend paths [format "%-24s net %s from %s (%s)" $label [get_full_name $root] [get_full_name $gate] [get_property $gate ref_name]]
}
lappend lines "buffers and inverters from the driving mux or and to RESET_B, depth the longest chain of them" {*}$paths

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit 0

proc fail {message} {
    puts "clock-report: FAIL, $message"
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
    read_sdc $::env(SDC)
} message]} {
    fail "inputs not read: $message"
}

# PARASITICS
# Arrivals are reported without the constraints' derating.
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {[catch {read_spef $::env(SPEF)} message]} { fail "parasitics not read: $message" }
    set wires "parasitics $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# ARRIVALS
proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%6d %9.3f %9.3f %9.3f %9.3f" [llength $values] $low $high $mean [expr {$high - $low}]
}

set lines [list "corner $corner, $wires, arrival of the rising clock edge in ns, without derating" \
    [format "%-9s %-10s %6s %9s %9s %9s %9s" clock sinks pins min max mean skew]]
set empty {}
set memory_pins 0
foreach clock {clk_core clk_ring} {
    if {[llength [get_clocks -quiet $clock]] == 0} { fail "no clock $clock in $::env(SDC)" }
    set registers {}
    set macros {}
    set gates {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            fail "no arrival at [get_full_name $pin]"
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $memories} {
            lappend macros $arrival
            incr memory_pins
        } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
            lappend gates $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {[llength $registers] == 0} { lappend empty "$clock registers" }
    if {$clock eq "clk_core" && [llength $registers]} {
        set core_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
        set core_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    }
    foreach {sinks values} [list registers $registers memories $macros gates $gates] {
        if {[llength $values] > 0} {
            lappend lines [format "%-9s %-10s %s" $clock $sinks [summary $values]]
        }
    }
}
set placed_memories 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memories} { incr placed_memories }
}
if {$placed_memories > 0 && $memory_pins == 0} { lappend empty "memory clock pins" }

# MEMORY TAP LEAD
# Each memory's clock pin against the mean arrival of the registers that drive its inputs, through
# any buffers or delay cells.
proc register_drivers {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                set input [[$inst findITerm A] getNet]
                if {$input ne "NULL"} { lappend queue $input }
            }
        }
    }
    return $found
}
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $memories} continue
    incr taps
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [register_drivers $net] { dict set drivers [$driver getName] $driver }
    }
    if {![dict size $drivers]} { fail "no register drives [$inst getName]" }
    set arrivals {}
    dict for {name driver} $drivers {
        set arrival [get_property [get_pins -of_objects [get_cells [get_full_name [sta::find_instance $name]]] -filter "name == CLK"] arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    set memory_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set lead [expr {$mean - $memory_arrival}]
    lappend lines [format "lead      %-44s %4d registers %9.3f memory %9.3f lead %6.3f" [$inst getName] \
        [llength $arrivals] $mean $memory_arrival $lead]
    if {[info exists core_mean] && ($lead < 0.15 * $core_mean || $lead > 0.50 * $core_mean)} {
        lappend misses [format "lead of %s %.3f ns outside 15%% to 50%% of the insertion delay" [$inst getName] $lead]
    }
}

# LIMITS
# The specification's limits, as shares of the clk_core insertion delay so that they hold at every
# corner (at slow, with 1.7 ns of insertion: skew 0.26 ns, lead 0.26 to 0.85 ns). The insertion delay
# is at most a quarter of the faster grade's period, 7.143 ns.
if {[info exists core_mean]} {
    if {$core_skew > 0.15 * $core_mean} {
        lappend misses [format "clk_core skew %.3f ns over 15%% of the insertion delay %.3f ns" $core_skew $core_mean]
    }
    if {$core_mean > 1.79} { lappend misses [format "clk_core insertion delay %.3f ns over 1.79 ns" $core_mean] }
}

if {[info exists ::env(MEMORY_TAPS)] && $::env(MEMORY_TAPS) ne "" && $taps != $::env(MEMORY_TAPS)} {
    lappend misses "$taps memory clock taps, not $::env(MEMORY_TAPS)"
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $empty] > 0} { fail "no clock pins found: [join $empty {, }]" }
if {[info exists misses]} { fail [join $misses {; }] }
exit 0

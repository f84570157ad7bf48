# Setup-type endpoints of a routed layout grouped by kind, each kind's worst path split into its parts.
# One corner a session. The constraints are read as sign-off reads them, with CORE_PERIOD_NS from the
# environment, and the layout's extracted parasitics. Every endpoint with setup, recovery or gating
# slack under LIMIT_NS is counted; the worst path of each kind is then timed again without the 5%
# derates, and the difference is its derate part.
#
#   DEF SPEF SDC CORE_PERIOD_NS REPORT [CORNER=slow] [LIMIT_NS=2.0]
proc fail {message} {
    puts "timing-by-kind: FAIL, $message"
    exit 1
}
foreach name {DEF SPEF SDC CORE_PERIOD_NS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set limit [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 2.0}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists ::env(MEMORIES)] && $::env(MEMORIES) ne ""} { set memories $::env(MEMORIES) }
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
    read_spef $::env(SPEF)
    # As sign-off reads them: the port budgets count from the built tree's mean arrival.
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    foreach clock [all_clocks] { set_propagated_clock $clock }
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
} message]} {
    fail "inputs not read: $message"
}
set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CORE_PERIOD_NS)) > 1e-4} { fail "clk_core period $period ns, not $::env(CORE_PERIOD_NS) ns" }

# KINDS
# By the path's start and end pins, in this order; the first that matches names the kind.
proc kind {role start end} {
    if {[string match "*gating*" $role] || [string match "*/GATE" $end]} { return "clock gating check" }
    if {$role eq "recovery"} { return "reset recovery" }
    if {[regexp {^u_window\.gen_bank\\?\[(\d)\\?\]\.u_bank\.u_sram\.u_(macro|lower|upper)/} $start -> bank]} { return "window read, bank $bank" }
    if {[string match "u_column_enables.u_sram.u_macro/*" $start]} { return "column enable read" }
    if {[string match "ras_*" $start] || [string match "ras_*" $end]} { return "raster port" }
    if {[string match "fmt_*" $start] || [string match "fmt_*" $end]} { return "formatter port" }
    if {[string match "ring_*" $start] || [string match "ring_*" $end]} { return "ring port" }
    if {[regexp {^(scan_|test_mode|rst_)} $start] || [string match "scan_out*" $end]} { return "test and reset port" }
    if {[regexp {u_sram\.u_(macro|lower|upper)/} $end]} { return "SRAM input" }
    if {[regexp {^u_row_generator\.(next_position|gen_working|row_blank)} $end]} { return "one-cycle loop" }
    if {[string match "u_aligner.*" $end]} { return "aligner stage" }
    return "other register path"
}

proc pin_name {pin} { return [get_full_name $pin] }

proc worst_to {pin_name} {
    set to [get_ports -quiet $pin_name]
    if {![llength $to]} { set to [get_pins $pin_name] }
    set ends [sta::find_timing_paths -path_delay max -to $to -group_path_count 1 -endpoint_path_count 1]
    return [lindex $ends 0]
}

# ENDPOINTS
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set counted 0
set worst {}
set total {}
set failing {}
foreach end $ends {
    set role [$end check_role]
    if {[$end is_unconstrained]} continue
    set path [$end path]
    set start_pin [pin_name [[$path start_path] pin]]
    set end_pin [pin_name [$end pin]]
    if {[$end is_path_delay]} {
        set k "bounded crossing or reset"
    } else {
        set k [kind $role $start_pin $end_pin]
    }
    set slack [expr {[$end slack] * 1e9}]
    incr counted
    dict incr total $k
    if {$slack < 0} { dict incr failing $k }
    if {![dict exists $worst $k] || $slack < [lindex [dict get $worst $k] 0]} {
        dict set worst $k [list $slack $start_pin $end_pin]
    }
}
if {!$counted} { fail "no endpoint under $limit ns of slack: nothing to group" }

# PARTS
# From the timer's own report of the worst path to the kind's endpoint, as it prints each line.
proc parts {end_pin} {
    set to [get_ports -quiet $end_pin]
    if {![llength $to]} { set to [get_pins $end_pin] }
    with_output_to_variable text [list report_checks -path_delay max -to $to -format full -digits 4]
    set found {network {} outside 0.0 check 0.0 uncertainty 0.0 credit 0.0}
    set arrival ""
    set edge {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            dict lappend found network $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            if {$arrival eq ""} { lappend edge $time }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S?\s*(input|output) external delay} $line -> delay]} {
            dict set found outside $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library (setup|recovery) time|clock gating setup time)} $line -> delay]} {
            dict set found check [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set found uncertainty [expr {-$delay}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set found credit $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            if {$arrival eq ""} { set arrival $time }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set found slack $slack
        }
    }
    if {$arrival eq "" || ![dict exists $found slack]} { fail "no path read to $end_pin:\n$text" }
    set network [dict get $found network]
    # a port or a bound by set_max_delay has no network line on its side
    set launch [expr {[llength $network] == 2 ? [lindex $network 0] : 0.0}]
    set capture [expr {[llength $network] == 2 ? [lindex $network 1] : ([llength $network] == 1 ? [lindex $network 0] : 0.0)}]
    if {[llength $network] == 1 && [string match "*input external delay*" $text]} { set launch [lindex $network 0]; set capture 0.0 }
    if {[llength $network] == 1 && [string match "*input external delay*" $text] && [string match "*output external delay*" $text]} { set capture 0.0 }
    dict set found launch $launch
    dict set found capture $capture
    set launch_edge [expr {[llength $edge] ? [lindex $edge 0] : 0.0}]
    dict set found data [expr {$arrival - $launch_edge - $launch - [dict get $found outside]}]
    dict set found text $text
    return $found
}

set with {}
dict for {k item} $worst {
    dict set with $k [parts [lindex $item 2]]
}
unset_timing_derate
set plain {}
dict for {k item} $worst {
    dict set plain $k [dict get [parts [lindex $item 2]] slack]
}

# REPORT
set lines [list "corner $corner, clk_core period $period ns, parasitics $::env(SPEF)" \
    "endpoints with setup, recovery or gating slack under $limit ns: $counted" \
    "parts of each kind's worst path in ns, from the timer's report of it: launch and capture = clock network delay on each side" \
    "(an input port's launch is the mean arrival its budget counts from); outside = the port budget; data = arrival less the launch" \
    "edge, the launch latency and the outside delay; check = library setup, recovery or gating time; unc = uncertainty;" \
    "crpr = reconvergence credit; derate = slack without the 5% derates less slack with them" \
    [format "%-26s %5s %5s %7s %7s %7s %7s %7s %6s %6s %6s %6s  %s -> %s" kind paths fail worst launch capture outside data check unc crpr derate start end]]
foreach k [lsort [dict keys $worst]] {
    lassign [dict get $worst $k] slack start end
    set p [dict get $with $k]
    set fails [expr {[dict exists $failing $k] ? [dict get $failing $k] : 0}]
    lappend lines [format "%-26s %5d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %6.3f %6.3f %6.3f %6.3f  %s -> %s" $k [dict get $total $k] $fails \
        [dict get $p slack] [dict get $p launch] [dict get $p capture] [dict get $p outside] [dict get $p data] [dict get $p check] \
        [dict get $p uncertainty] [dict get $p credit] [expr {[dict get $plain $k] - [dict get $p slack]}] $start $end]
    if {abs([dict get $p slack] - $slack) > 0.002} { fail "the report of $end reads [dict get $p slack] ns, the search $slack ns" }
}
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
    set paths [open $::env(PATHS) w]
    dict for {k p} $with { puts $paths "KIND $k\n[dict get $p text]" }
    close $paths
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit 0

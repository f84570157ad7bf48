# TIMING
# First as the flow times it, with the test pins free, then in functional mode alone.
foreach mode {flow func} {
    if {$mode eq "func"} { set_case_analysis 0 [get_ports {scan_en test_mode}] }
    puts "REPORT $mode setup at slow"
    report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout}
    puts "REPORT $mode hold at slow"
    report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 3
    puts "REPORT $mode hold at fast"
    report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 3
    foreach {label delay scene} {setup_slow max slow hold_slow min slow hold_fast min fast} {
        puts "REPORT ${mode}_$label"
        report_checks -path_delay $delay -scenes $scene -format slack_only
    }
    puts "REPORT ${mode}_tns"
    report_tns -max -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
# The core of the L: the rows' extent less the notch, whose corner is that of the notch blockage
set left 1e12
set bottom 1e12
set right 0
set top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_right 0
set notch_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$notch yMin]} { set notch_right [expr {max($notch_right, [$box xMax])}] }
    if {[$box xMax] > [$notch xMin]} { set notch_top [expr {max($notch_top, [$box yMax])}] }
}
set l_area [expr {(double($right - $left) * ($top - $bottom) - double($right - $notch_right) * ($top - $notch_top)) / $dbu / $dbu}]
puts [format "REPORT cells %.0f um2, macros %.0f um2, core of the L %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

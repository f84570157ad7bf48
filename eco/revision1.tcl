source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/net_classes.tcl
set start $::env(START)
read_timing_views
read_db $start/9_final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# START STATE
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# COUNTER
# The sixteen registers of BLANKED_WORDS and the register that asks for an increment
set counter {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ring\.u_config_sync\.blanked_words\\?\[(\d+)\\?\]} [$inst getName] -> bit]
            && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set counter $bit $inst
    }
}
if {[dict size $counter] != 16} { error "found [dict size $counter] BLANKED_WORDS registers, not 16" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The increment logic is the fan-in of the counter's D pins back to registers. Its one input that
# is not a counter bit, through buffers, is the increment request.
set cone {}
set queue {}
dict for {bit inst} $counter { lappend queue [[$inst findITerm D] getNet] }
set sources {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {$driver eq ""} { error "net [$net getName] in the counter's fan-in has no driver" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set sources [$inst getName] $net
        continue
    }
    if {[dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
set requests {}
dict for {name net} $sources {
    if {![regexp {^u_ring\.u_config_sync\.blanked_words\\?\[} $name]} { lappend requests $name }
}
if {[llength $requests] != 1} { error "the counter's fan-in starts at [llength $requests] other registers: $requests" }
set request [$block findInst [lindex $requests 0]]
set request_net [[$request findITerm Q] getNet]

# The request reaches the counter's adder through repair buffers, or pairs of repair inverters. The
# net that feeds the adder is the increment net, and its loads there move to the gated request, so
# that the gate sits beside the counter. The request's other loads, the next scan flop among them,
# stay. An adder that read the request inverted would need another gate, so that stops the ECO.
set increment_nets {}
set moved_loads {}
set queue [list $request_net 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $cone [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            continue
        }
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend queue [[$inst findITerm X] getNet] $inverted
            continue
        }
        if {$inverted} { error "the counter's adder reads the request inverted at [$inst getName]" }
        dict set increment_nets [$net getName] $net
        lappend moved_loads $iterm
    }
}
if {[dict size $increment_nets] != 1} {
    error "the counter's adder reads the request from [dict size $increment_nets] nets: [dict keys $increment_nets]"
}
set increment_net [lindex [dict values $increment_nets] 0]
puts "ECO counter [dict size $counter] registers, increment logic [dict size $cone] cells, request [$request getName],\
    increment net [$increment_net getName] with [llength $moved_loads] loads in the adder"

# SPARE GROUPS
# The two groups nearest the counter's registers
set sum_x 0
set sum_y 0
dict for {bit inst} $counter {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set center_x [expr {$sum_x / 16.0}]
set center_y [expr {$sum_y / 16.0}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_reg$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    lappend groups [list [expr {hypot($x - $center_x, $y - $center_y) / $dbu}] $group]
}
set groups [lsort -real -index 0 $groups]
lassign [lindex $groups 0] near_distance near
lassign [lindex $groups 1] far_distance far
puts [format "ECO spare groups %s (%.1f um) and %s (%.1f um) from the counter" $near $near_distance $far $far_distance]

# A spare cell's input leaves its tie cell for a logic net.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no spare cell $name" }
    return $inst
}
proc join_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_g*_low [$old getName]]} {
        error "[$inst getName]/$pin is not on its group's tie cell"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch 1
    dict set ::touched [$old getName] $old
    dict set ::touched [$net getName] $net
    dict set ::grown [$net getName] 1
}
proc new_output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
    dict set ::touched $name $net
    return $net
}
set touched {}
set grown {}
proc bit {index} { return [[[dict get $::counter $index] findITerm Q] getNet] }

# SATURATION
# full = all sixteen bits set, from four quarters of four bits
#   quarter 0 and 2: NAND4 (low when full)
#   quarter 1 and 3: NAND2, NAND2, NOR2 (high when full), then an inverter
# gated request = request and not full = NOR2 (inverted request, full)
set used {}
foreach {group quarter_nand quarter_and} [list $near 0 1 $far 2 3] {
    foreach name {nand4 nand2_0 nand2_1 nor2_0 inv_0} {
        set inst [spare ${group}_$name]
        $inst setDoNotTouch 0
        lappend used $inst
    }
    set nand4 [spare ${group}_nand4]
    foreach pin {A B C D} offset {0 1 2 3} { join_input $nand4 $pin [bit [expr {4 * $quarter_nand + $offset}]] }
    set low_$quarter_nand [new_output $nand4 Y blanked_words_quarter${quarter_nand}_n]

    set first [spare ${group}_nand2_0]
    set second [spare ${group}_nand2_1]
    set base [expr {4 * $quarter_and}]
    join_input $first A [bit $base]
    join_input $first B [bit [expr {$base + 1}]]
    join_input $second A [bit [expr {$base + 2}]]
    join_input $second B [bit [expr {$base + 3}]]
    set pair_low [new_output $first Y blanked_words_quarter${quarter_and}_low_n]
    set pair_high [new_output $second Y blanked_words_quarter${quarter_and}_high_n]
    set nor [spare ${group}_nor2_0]
    join_input $nor A $pair_low
    join_input $nor B $pair_high
    set all [new_output $nor Y blanked_words_quarter${quarter_and}]
    set inverter [spare ${group}_inv_0]
    join_input $inverter A $all
    set low_$quarter_and [new_output $inverter Y blanked_words_quarter${quarter_and}_n]
}

foreach name {nor4 inv_1 nor2_1} {
    set inst [spare ${near}_$name]
    $inst setDoNotTouch 0
    lappend used $inst
}
set nor4 [spare ${near}_nor4]
foreach pin {A B C D} quarter {0 1 2 3} { join_input $nor4 $pin [set low_$quarter] }
set full [new_output $nor4 Y blanked_words_full]
set inverter [spare ${near}_inv_1]
join_input $inverter A $increment_net
set request_n [new_output $inverter Y blanked_words_request_n]
set gate [spare ${near}_nor2_1]
join_input $gate A $request_n
join_input $gate B $full
set gated [odb::dbNet_create $block blanked_words_request_gated]
[$gate findITerm Y] connect $gated
dict set touched [$gated getName] $gated
dict set touched [$increment_net getName] $increment_net
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $gated
}
foreach inst $used { $inst setDoNotTouch 1 }
puts "ECO [llength $used] spare cells used: [join [lmap inst $used { $inst getName }] {, }]"

# ROUTING
# Only the touched nets lose their wires, and the router joins their new pins on Metal2 to Metal5.
# A net that only gained a spare's input keeps its wire: routed anew, a counter bit's net took the
# place of a via of a held clock leaf net beside its register.
dict unset grown [$increment_net getName]
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $grown $name]} { odb::dbWire_destroy $wire }
}
puts "ECO [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $results/9_final_drc.rpt -verbose 1
puts "REPORT antenna nets [check_antennas]"

# CHANGES AGAINST THE START
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        puts "ECO added $name"
        incr changes
        continue
    }
    lassign [dict get $placed $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "ECO changed $name"
        incr changes
    }
}
if {[llength [$block getInsts]] != [dict size $placed]} { incr changes }
if {$changes} { error "the ECO added, removed, moved or resized $changes cells" }
puts "ECO cells added 0, removed 0, moved 0, resized 0"

save_stage 9_final
write_verilog -remove_cells $fillers $results/9_final.v

# PARASITICS BY CORNER
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/9_final.spef
set input [open $results/9_final.spef]
set text [read $input]
close $input
dict for {corner scale} $rc_spread {
    set output [open $results/9_final_$corner.spef w]
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $results/9_final_$corner.spef
}

# NEW LOGIC
report_checks -path_delay max -through [get_nets blanked_words_full] -corner slow -format full_clock_expanded
report_checks -path_delay max -through [get_nets blanked_words_request_gated] -corner slow
report_checks -path_delay min -through [get_nets blanked_words_request_gated] -corner fast
report_clock_skew
source [file dirname [info script]]/../flow/report.tcl
puts "REPORT ruled nets [write_rules $results/9_final.rules], held nets [write_held_nets $results/9_final.held]"
report_clock_wires


# The equivalence check compares a copy without the scan outputs, which the RTL ties low.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $fillers $results/9_final_functional.v

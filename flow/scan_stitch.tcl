# SCAN CHAINS
# Eight chains of equal length on clk_core (scan_in[0..7] to scan_out[0..7]) and one on clk_ring
# (bit 8). Each chain follows the flops along a serpentine over the placement, so no chain mixes clocks
# and links stay short.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} { return "" }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc is_flop {inst} { regexp {^sg13g2_sdf} [[$inst getMaster] getName] }

# A first synchronizer stage takes its data from another clock's flop, a port or a constant.
proc is_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {tie} [[$driver getMaster] getName]]} { return 1 }
        if {[is_flop $driver] && [clock_source [[$driver findITerm CLK] getNet]] ne $domain} { return 1 }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]] && ![is_spare_register $inst]} {
        error "[$inst getName] is a register without scan and not a spare"
    }
}

set flops [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} { error "[$inst getName] is clocked from '$domain'" }
    dict lappend flops $domain $inst
}

# Serpentine order: bands of 40 um, alternately west to east and east to west
set band [expr {40 * $dbu}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc net_of {iterm block} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain index block} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] $block]
    }
    # The scan output was tied low until now.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_drivers $old
}

# Synthesis may have put a buffer between the tie cell and the port. Once the port has left the net,
# such buffers and ties drive nothing, and a netlist written later would give the old net the port's name.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver $iterm
        }
        set input "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} return
            if {[$inst findITerm A] ne "NULL"} { set input [[$inst findITerm A] getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# A chain must not end on a first synchronizer stage, so such a tail trades places with the nearest
# flop before it.
proc settle_tail {chain domain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $chain $index] $domain]} break
    }
    if {$index < 0} { error "every flop of a $domain chain is a first synchronizer stage" }
    set tail [lindex $chain $index]
    lset chain $index [lindex $chain $last]
    lset chain $last $tail
    return $chain
}

set core [serpentine [dict get $flops clk_core] $band]
set count [llength $core]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
    set first [expr {$index * $count / 8}]
    set next [expr {($index + 1) * $count / 8}]
    set chain [settle_tail [lrange $core $first [expr {$next - 1}]] clk_core]
    stitch $chain $index $block
    lappend lengths [llength $chain]
}
set ring [settle_tail [serpentine [dict get $flops clk_ring] $band] clk_ring]
stitch $ring 8 $block
lappend lengths [llength $ring]
puts "SCAN chains [join $lengths { }]"

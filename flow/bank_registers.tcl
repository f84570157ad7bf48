# BANK REGISTERS
# The registers that drive a memory's inputs and those that capture its read data are placed beside
# their own pins, in the channel rows nearest the pin edge, and held there. Left to itself, the placer
# pulled the capture registers toward the mouth of the channel, so read data crossed up to 730 um of
# channel before its register on the tightest path of the block.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set keep_out [expr {round(20.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]      ;# rows of the channel half that belongs to one bank

proc is_flop {inst} { regexp {^sg13g2_sdf} [[$inst getMaster] getName] }

set held 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_down [expr {[$macro getOrient] eq "R0"}]
    set edge [expr {$pins_down ? [$box yMin] : [$box yMax]}]

    # Registers on the memory's pins, each at the centre of its first pin
    set wanted {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![is_flop $inst]} continue
            set role [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $role eq "D") || (![$iterm isOutputSignal] && $role eq "Q")} {
                if {![dict exists $wanted $inst]} { dict set wanted $inst $x }
            }
        }
    }

    # Channel rows over the memory's width, nearest the pin edge first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set gap [expr {$pins_down ? $edge - [$row_box yMax] : [$row_box yMin] - $edge}]
        if {$gap < $keep_out || $gap > $keep_out + $reach} continue
        lappend rows [list $gap $row]
    }
    set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]
    if {![llength $rows]} { error "no channel rows beside [$macro getName]" }
    set cursor [lrepeat [llength $rows] 0]

    # Left to right by pin; a register takes the nearest row in which it lands within 20 um of its pin.
    set order [lsort -integer -index 1 [lmap {inst x} $wanted { list $inst $x }]]
    foreach item $order {
        lassign $item inst x
        set width [[$inst getMaster] getWidth]
        set placed 0
        for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
            set row_box [[lindex $rows $index] getBBox]
            set left [expr {max([$row_box xMin], [lindex $cursor $index])}]
            set target [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
            set spot [expr {min(max($target, $left), [$row_box xMax] - $width)}]
            set last [expr {$index == [llength $rows] - 1}]
            if {$spot < $left} continue
            if {$spot - $target > 20 * $dbu && !$last} continue
            $inst setOrient [[lindex $rows $index] getOrient]
            $inst setLocation $spot [$row_box yMin]
            $inst setPlacementStatus FIRM
            lset cursor $index [expr {$spot + $width}]
            set placed 1
            incr held
        }
        if {!$placed} { puts "BANK no room beside [$macro getName] for [$inst getName]" }
    }
}
puts "BANK $held registers held beside their memory pins"

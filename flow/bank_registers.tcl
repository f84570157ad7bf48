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

# Chains of combinational cells from a cell to the data pin of a register, the register last
proc select_paths {inst depth} {
    set paths {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            set next [$load getInst]
            if {[[$next getMaster] isBlock]} continue
            if {[is_flop $next]} {
                if {[[$load getMTerm] getName] eq "D"} { lappend paths [list $inst $next] }
            } elseif {$depth > 1} {
                foreach path [select_paths $next [expr {$depth - 1}]] { lappend paths [concat [list $inst] $path] }
            }
        }
    }
    return $paths
}

# A register that drives both halves of a two-macro bank is placed once, and the halves share the
# fill of their channel's rows.
set held 0
set placed_registers {}
set cursor {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set bank [regsub {\.u_(lower|upper)$} [$macro getName] {}]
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
            if {$inst eq $macro || [dict exists $placed_registers $inst]} continue
            set role [[$other getMTerm] getName]
            if {[is_flop $inst]} {
                if {([$iterm isOutputSignal] && $role eq "D") || (![$iterm isOutputSignal] && $role eq "Q")} {
                    if {![dict exists $wanted $inst]} { dict set wanted $inst $x }
                }
                continue
            }
            # A two-macro bank's read data passes the half select, up to two cells deep, on its way to the
            # capture register, and those cells go beside the register.
            if {![$iterm isOutputSignal] || $bank eq [$macro getName] || [[$inst getMaster] isBlock]} continue
            foreach path [select_paths $inst 2] {
                foreach cell $path {
                    if {![dict exists $wanted $cell] && ![dict exists $placed_registers $cell]} { dict set wanted $cell $x }
                }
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
    foreach row $rows {
        if {![dict exists $cursor $bank $row]} { dict set cursor $bank $row 0 }
    }

    # Left to right by pin; a register takes the nearest row in which it lands within 20 um of its pin.
    set order [lsort -integer -index 1 [lmap {inst x} $wanted { list $inst $x }]]
    foreach item $order {
        lassign $item inst x
        set width [[$inst getMaster] getWidth]
        set placed 0
        for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
            set row [lindex $rows $index]
            set row_box [$row getBBox]
            set left [expr {max([$row_box xMin], [dict get $cursor $bank $row])}]
            set target [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
            set spot [expr {min(max($target, $left), [$row_box xMax] - $width)}]
            set last [expr {$index == [llength $rows] - 1}]
            if {$spot < $left} continue
            if {$spot - $target > 20 * $dbu && !$last} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $spot [$row_box yMin]
            $inst setPlacementStatus FIRM
            dict set cursor $bank $row [expr {$spot + $width}]
            dict set placed_registers $inst 1
            set placed 1
            incr held
        }
        if {!$placed} { puts "BANK no room beside [$macro getName] for [$inst getName]" }
    }
}
puts "BANK $held registers held beside their memory pins"

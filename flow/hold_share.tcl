# HOLD BUFFER SHARE
# Hold repair names its buffers hold*, and delay cells serve no other purpose here, so both count.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "REPORT hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists ::env(MEMORIES)]} { set memories $::env(MEMORIES) }
foreach memory $memories { read_lef $views/$memory.lef }
read_def $::env(DEF)

# Whole block, with and without the supply grid. Display options stay set for later pictures.
save_image -resolution 2.0 [string map {.png _grid.png} $::env(PICTURE)]
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# The inside corner, where the banks' buses meet the aligner and the output FIFO
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner_x [expr {0.6 * [$die xMax] / $dbu}]
set corner_y [expr {0.55 * [$die yMax] / $dbu}]
save_image -resolution 0.5 -area [list [expr {$corner_x - 400}] [expr {$corner_y - 400}] [expr {$corner_x + 200}] [expr {$corner_y + 200}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} [string map {.png _corner.png} $::env(PICTURE)]

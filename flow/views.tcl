source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# One corner a session, so that no view takes another corner's delays.
lassign [dict get $corner_libraries $corner] cells memory_corner
read_liberty $platform/lib/$cells.lib
foreach memory $memories { read_liberty [memory_view ${memory}_$memory_corner.lib] }
read_db $results/9_final.odb
set ::clock_tree_built 1
read_spef [expr {$corner eq "typ" ? "$results/9_final.spef" : "$results/9_final_$corner.spef"}]

# CONSTRAINTS OF A MODE
# Written with the port budgets resolved against this tree, so that the chip needs no helper script.
# Both functional modes read func.sdc, each with its own clk_core period.
proc write_constraints {mode} {
    global handoff
    set periods {func_140 7.143 func 8.474}
    if {[dict exists $periods $mode]} {
        set ::env(CORE_PERIOD_NS) [dict get $periods $mode]
        read_sdc constraints/func.sdc
    } else {
        set folder [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
        read_sdc $folder/$mode.sdc
    }
    write_sdc $handoff/exseq_slice_$mode.sdc
}

# TIMING VIEW AND ABSTRACT
# The constraints leave out the port drivers, which the chip's own cells replace.
proc write_views {corner} {
    global handoff
    read_sdc $handoff/views.sdc
    write_timing_model -library_name exseq_slice_$corner $handoff/exseq_slice_$corner.lib
}

# L OUTLINE
# The abstract blocks the whole bounding box on every layer. The block's own layers are blocked over
# the L alone, so the chip can route through the notch, and TopMetal2 stays the chip's.
proc write_abstract {} {
    global handoff
    write_abstract_lef -bloat_occupied_layers $handoff/exseq_slice.lef
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch [[lindex [$block getBlockages] 0] getBBox]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set notch_x [expr {[$notch xMin] / double($dbu)}]
    set notch_y [expr {[$notch yMin] / double($dbu)}]
    set obstructions "  OBS\n    LAYER OVERLAP ;\n      POLYGON 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height ;\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $notch_y ;\n      RECT 0 $notch_y $notch_x $height ;\n"
    }
    append obstructions "  END\n"
    set input [open $handoff/exseq_slice.lef]
    set text [read $input]
    close $input
    if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} { error "no obstructions in the abstract" }
    set output [open $handoff/exseq_slice.lef w]
    puts -nonewline $output $text
    close $output
}

if {[info exists ::env(MODE)]} {
    write_constraints $::env(MODE)
} else {
    write_views $corner
    if {$corner eq "slow"} { write_abstract }
}

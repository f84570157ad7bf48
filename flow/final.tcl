source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/8_route.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill cells only, because decap cells break rule M1.b beside some neighbours.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement
save_stage 9_final
write_verilog -remove_cells $fillers $results/9_final.v

# PARASITICS BY CORNER
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/9_final.spef
dict for {corner scale} $rc_spread {
    set input [open $results/9_final.spef]
    set text [read $input]
    close $input
    set output [open $results/9_final_$corner.spef w]
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $results/9_final_$corner.spef
}

report_clock_skew
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/net_classes.tcl
puts "REPORT ruled nets [write_rules $results/9_final.rules], held nets [write_held_nets $results/9_final.held]"
report_clock_wires

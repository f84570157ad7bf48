# A copy of a layout whose upper reset tree buffers are cut to the smallest size, which the crosstalk
# estimate must flag.
source [file dirname [info script]]/../flow/setup.tcl
read_timing_views
set stage $::env(STAGE)
read_db $::env(START)/$stage.odb
set weakest [[ord::get_db] findMaster sg13g2_buf_1]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_reset_buffer_L(\d+)_} [$inst getName] -> level] && $level >= 3} {
        $inst setDoNotTouch 0
        $inst swapMaster $weakest
        $inst setDoNotTouch 1
        incr swapped
    }
}
if {!$swapped} { error "no upper reset tree buffer found" }
puts "BAD $swapped reset tree buffers cut to sg13g2_buf_1"
file mkdir $results
write_db $results/$stage.odb
write_def $results/$stage.def
if {$stage eq "9_final"} {
    write_verilog $results/9_final.v
    foreach name {9_final_slow.spef 9_final_fast.spef 9_final.spef 9_final.held 9_final.rules} {
        file copy -force $::env(START)/$name $results/$name
    }
}

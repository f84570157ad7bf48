# Every cell that power recovery sized down must keep 0.36 ns of setup slack at slow, 5% of the
# faster grade's period, on the extracted parasitics of the final layout in functional mode.
source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/9_final.odb
set ::clock_tree_built 1
read_constraints
dict for {corner scale} $rc_spread {
    read_spef -corner $corner $results/9_final_$corner.spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set kept 0.36
if {[info exists ::env(RECOVERY_KEPT_NS)]} { set kept $::env(RECOVERY_KEPT_NS) }
set list_file $results/7_groute.recovered
if {![file exists $list_file]} { error "recovery-check: no list of recovered cells $list_file" }
set input [open $list_file]
set names [lsearch -all -inline -not [split [read $input] \n] {}]
close $input

set block [ord::get_db_block]
set worst 1e30
set worst_cell ""
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "recovery-check: recovered cell $name is not in the final layout" }
    foreach pin [get_pins -of_objects [get_cells [sta::get_full_name [sta::find_instance $name]]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {$slack < $worst} {
            set worst $slack
            set worst_cell $name
        }
    }
}
if {![llength $names]} {
    puts "REPORT recovery check: no cell was sized down"
    exit 0
}
puts [format "REPORT recovery check: %d cells sized down, worst setup slack through them %.3f ns at %s, kept %.2f ns" \
    [llength $names] $worst $worst_cell $kept]
if {$worst < $kept} {
    error [format "recovery-check: %s keeps %.3f ns of setup slack, under %.2f ns" $worst_cell $worst $kept]
}

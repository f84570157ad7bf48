# The router prints a warning only once in a session, so the estimate runs in a session of its own.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/crosstalk_check.tcl
read_timing_views
read_db $results/9_final.odb
set ::clock_tree_built 1
read_constraints

global_route -start_incremental
estimate_parasitics -global_routing
dict for {corner scale} $rc_spread {
    read_spef -keep_capacitive_coupling -corner $corner $results/9_final_$corner.spef
}
check_crosstalk $::env(STAGE) $results/9_final.crosstalk

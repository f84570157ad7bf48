source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set handoff $::env(HANDOFF)

# Written with the port budgets resolved against the B tree at slow, as for the A stepping.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories { read_liberty [memory_view ${memory}_slow_1p08V_125C.lib] }
read_db $results/9_final.odb
set ::clock_tree_built 1
read_spef $results/9_final_slow.spef
read_sdc constraints/b/$mode.sdc
write_sdc $handoff/exseq_slice_$mode.sdc

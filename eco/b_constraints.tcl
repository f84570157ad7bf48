source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set handoff $::env(HANDOFF)

# Written with the port budgets resolved against the B tree at slow, as for the A stepping.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories { read_liberty [memory_view ${memory}_slow_1p08V_125C.lib] }
read_db $results/9_final.odb
set ::clock_tree_built 1
read_spef $results/9_final_slow.spef
# Both functional modes read func.sdc, each with its own clk_core period.
set periods {func_140 7.143 func 8.474}
if {[dict exists $periods $mode]} {
    set ::env(CORE_PERIOD_NS) [dict get $periods $mode]
    read_sdc constraints/b/func.sdc
} else {
    read_sdc constraints/b/$mode.sdc
}
write_sdc $handoff/exseq_slice_$mode.sdc

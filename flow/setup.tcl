# KIT
# The kit's views as the flow scripts' platform folder holds them, which sign-off reads too: its
# technology LEF has other via rules than the kit's own copy.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc read_layout_views {} {
    global platform memories
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach memory $memories { read_lef $platform/lef/$memory.lef }
}

# Slow for setup, fast for hold; the memories have no -40 C view, so their -55 C one stands in.
proc read_timing_views {} {
    global platform memories
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach memory $memories {
        read_liberty -corner slow $platform/lib/${memory}_slow_1p08V_125C.lib
        read_liberty -corner fast $platform/lib/${memory}_fast_1p32V_m55C.lib
    }
}

# The flow leaves scan_en and test_mode free, so that shift paths are repaired with the functional ones.
# Sign-off holds them per mode. Both are static while a clock runs, so their own paths are not timed here.
proc read_constraints {} {
    global platform
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
    source $platform/setRC.tcl
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

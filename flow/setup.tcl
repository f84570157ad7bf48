# KIT
# The kit's views as the flow scripts' platform folder holds them, which sign-off reads too: its
# technology LEF has other via rules than the kit's own copy.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists ::env(MEMORIES)]} { set memories $::env(MEMORIES) }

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
        read_liberty -corner slow [memory_view ${memory}_slow_1p08V_125C.lib]
        read_liberty -corner fast [memory_view ${memory}_fast_1p32V_m55C.lib]
    }
}

# The platform's memory views give the read data's capacitance limit as 6.4e-14 in a library whose
# unit is the picofarad, so every read data net would break it. A run-time copy takes the kit's 0.064.
proc memory_view {name} {
    global platform results
    file mkdir $results/liberty
    set input [open $platform/lib/$name]
    set text [read $input]
    close $input
    set copy $results/liberty/$name
    set output [open $copy w]
    puts -nonewline $output [regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064}]
    close $output
    return $copy
}

# Sign-off extracts with the platform's nominal rules and scales capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. Estimates take the platform's values with the same spread.
set rc_spread {slow 1.12 fast 0.88}
proc set_corner_rc {} {
    global platform rc_spread
    set input [open $platform/setRC.tcl]
    set lines [split [read $input] \n]
    close $input
    dict for {corner scale} $rc_spread {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            }
        }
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
    set_corner_rc
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
}

# PORT NETS
# Each data port meets one buffer and nothing else, which the chip's timing views assume. Repairs
# after the tree were seen to move loads onto a port's own net, so these nets are held from the
# port buffers on. Clock ports are left free for the tree.
proc hold_port_nets {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "PORT NETS held: $held"
}

# SPARE REGISTERS
# A spare register is left out of scan and of the clock checks only while its name marks it as a
# spare and its clock and reset sit on its own group's tie cells.
proc is_spare_register {inst} {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} { return 0 }
    foreach {pin tie} {CLK tielo RESET_B tiehi} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return 0 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver getName] ne "${group}_$tie" || [[$driver getMaster] getName] ne "sg13g2_$tie"} {
            return 0
        }
    }
    return 1
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

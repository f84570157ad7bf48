lassign $argv file_list sdc_file out_dir by_unit
set views $env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# The kit's views from the layout platform, which sign-off reads too. Standard cells come first,
# because the first library sets the time unit.
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {[info exists env(MEMORIES)]} { set memories $env(MEMORIES) }
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories { read_liberty $views/lib/${memory}_slow_1p08V_125C.lib }
read_lef -tech $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $views/lef/$memory.lef }

# CELLS KEPT OUT
# Scan flops come in after the floorplan, delay cells only from hold repair. The wrappers place the
# clock gate cell themselves, so it stays barred for new gates.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
read_rtl -top exseq_slice {*}$sources

# A count by unit keeps every module, with logic still optimised across their borders.
if {$by_unit eq "by_unit"} { set_keep_hierarchy -all -across }

# REGISTERS
# Registers keep their names, polarity and count, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_ring_n}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v

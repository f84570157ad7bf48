source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/1_floorplan.odb
read_constraints

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, with the enable on scan_en. The scan data
# inputs are stitched after the first global placement. This runs ahead of the power grid, because the
# flow's own scan replacement crashes on this kit once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master] || [is_spare_register $inst]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]] && ![is_spare_register $inst]} { incr left }
}
puts "SCAN swapped $swapped flops, $left plain flops left"
if {$left > 0} { error "$left flops have no scan twin" }

save_stage 2_scan

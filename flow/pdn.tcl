source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the upright TopMetal1 straps, which are the block's supply pins. TopMetal2 is left
# to the chip. Metal5 carries straps only over the memories: in the rows, a Metal5 strap blocks the via
# stacks of the rails around it, which then have no path to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The grid ends a strap's centre line 1.64 um short of an outline edge, so a strap wider than 3.28 um
# would reach into the notch.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supplies are upright Metal4 stripes, and VDD! reaches only the 39 um nearest the pin
# edge, so the Metal5 straps over them are dense enough to cross it and VDDARRAY! twice each.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
save_stage 3_pdn

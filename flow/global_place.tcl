source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/3_pdn.odb
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file dirname [info script]]/bank_registers.tcl

# TIE CELLS
# Registers without a reset take their reset pin from a tie cell, and synthesis gives one tie cell for
# over 5,000 such pins. The timing-driven placement then buffered that constant net into a tree of
# weak cells, whose slews the timer leaves at zero but sign-off measures (1.22 ns against 1.2). Each
# pin gets a tie cell of its own through the placements, and near pins share one after them.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

source [file dirname [info script]]/spares.tcl

# FIRST PLACEMENT
set density 0.6
if {[info exists ::env(PLACEMENT_DENSITY)]} { set density $::env(PLACEMENT_DENSITY) }
global_placement -timing_driven -density $density
source [file dirname [info script]]/reset_tree.tcl

# SCAN STITCHING
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS AND SECOND PLACEMENT
buffer_ports
hold_port_nets
global_placement -incremental -timing_driven -density $density
source [file dirname [info script]]/reset_place.tcl

# Ties are shared once the loads are where the second placement put them, and detailed placement
# legalizes them beside their clusters.
source [file dirname [info script]]/tie_cells.tcl

save_stage 4_global
write_verilog $results/4_global.v
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

# The equivalence check compares a copy without the scan outputs, which the RTL ties low.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/4_global_functional.v

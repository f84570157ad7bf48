source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/4_global.odb
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ROUTABILITY
# A trial global route on a copy, with the capacity that the router will be given. Metal2 and Metal3
# carry the macro pins and the pin escapes, so they keep the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
puts "REPORT routable [check_routability -report_file $results/5_place_congestion.rpt]"

save_stage 5_place

# The report holds the test pins at their functional values for its second half, so it comes last.
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

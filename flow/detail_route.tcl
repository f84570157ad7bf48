source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $results/7_groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $results/8_route_drc.rpt -verbose 1
puts "REPORT antenna nets [check_antennas]"
save_stage 8_route

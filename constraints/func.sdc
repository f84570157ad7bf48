# CLOCKS
# Both functional modes read these constraints and differ only in the clk_core period: 7.143 ns for
# the 140 MHz grade and 8.474 ns for the 118 MHz grade. Sign-off sets CORE_PERIOD_NS for each mode;
# synthesis and the layout flow read no such variable and close to the faster grade.
set core_period 7.143
if {[info exists ::env(CORE_PERIOD_NS)]} { set core_period $::env(CORE_PERIOD_NS) }
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.04 [get_clocks {clk_core clk_ring}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset bypass is closed.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports ras_ready]
set_load 0.010 [get_ports {fmt_req_ready fmt_valid fmt_data[*] fmt_row[*] fmt_block[*] fmt_last}]
set_load 0.020 [get_ports {ring_data_out ring_frame_out}]
set_load 0.010 [get_ports {scan_out[*]}]
set_max_transition 1.2 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# RASTER INPUT
set_input_delay {*}$core -max 4.2 [get_ports {ras_valid ras_data[*] ras_last}]
set_input_delay {*}$core -min 0.0 [get_ports {ras_valid ras_data[*] ras_last}]
set_output_delay {*}$core -max 4.2 [get_ports ras_ready]
set_output_delay {*}$core -min 0.0 [get_ports ras_ready]

# FORMATTER
set_input_delay {*}$core -max 3.0 [get_ports {fmt_req_valid fmt_req_block[*] fmt_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {fmt_req_valid fmt_req_block[*] fmt_ready}]
set_output_delay {*}$core -max 3.0 [get_ports {fmt_req_ready fmt_valid fmt_data[*] fmt_row[*] fmt_block[*] fmt_last}]
set_output_delay {*}$core -min 0.0 [get_ports {fmt_req_ready fmt_valid fmt_data[*] fmt_row[*] fmt_block[*] fmt_last}]

# REGISTER RING
set_input_delay {*}$ring -max 22.0 [get_ports {ring_data_in ring_frame_in}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_data_in ring_frame_in}]
set_output_delay {*}$ring -max 22.0 [get_ports {ring_data_out ring_frame_out}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_data_out ring_frame_out}]

# SCAN AND TEST PORTS
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer, so only a bound applies.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold has no meaning on an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING AND CORE CROSSINGS
set core_first [get_cells {*.u_config_request_sync.first_stage* *.u_status_acknowledge_sync.first_stage* *.u_ring_held_sync.first_stage*}]
set ring_first [get_cells {*.u_config_acknowledge_sync.first_stage* *.u_status_request_sync.first_stage*}]
set core_held [get_cells {*.u_config_sync.staging_*}]
set ring_held [get_cells {*.u_config_sync.status_staging*}]

# Handshake bits from the ring enter two-flop synchronizers in the core, so only the wire needs a bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_first
# Handshake bits from the core enter two-flop synchronizers in the ring, so only the wire needs a bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_first
# The ring holds the payload steady while the synchronized request loads the core's staging copy.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_held
# The core holds the status steady while the synchronized request loads the ring's staging copy.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_held
# The clocks have no phase relation, so hold does not apply at these registers.
set_false_path -hold -from [get_clocks clk_ring] -to [concat $core_first $core_held]
# The clocks have no phase relation, so hold does not apply at these registers.
set_false_path -hold -from [get_clocks clk_core] -to [concat $ring_first $ring_held]

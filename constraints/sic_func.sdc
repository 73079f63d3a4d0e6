# clocks
create_clock -name clk -period 12.207 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.366 [get_clocks clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode and scan_en are held low in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set driven_inputs [all_inputs]
set loaded_outputs [all_outputs]
source [file join [file dirname [info script]] sic_common.sdc]

# sample intake
set_input_delay {*}$core_clock -max 4.9 [get_ports {in_valid in_sync in_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {in_valid in_sync in_data*}]

# residual
set_input_delay {*}$core_clock -max 5.5 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 5.5 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data*}]

# symbols and descriptors
set_input_delay {*}$core_clock -max 6.1 [get_ports {sym_valid sym_last sym_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {sym_valid sym_last sym_data*}]
set_output_delay {*}$core_clock -max 6.1 [get_ports sym_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sym_ready]

# configuration ring
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# scan ports, which carry nothing while scan_en is low, keep the test budget
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the reset synchronizers while test_mode is low:
# their paths are bounded to one core period from an arrival at the clock edge, and hold is not checked
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 12.207 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The handshake registers are reset only while both domains are, from the OR of the two synchronized resets, which
# reaches each handshake reset synchronizer asynchronously from the other domain's reset synchronizer. The bound
# starts at that register alone: in the test modes the synchronizers are bypassed, and the reset ports there are
# clocked inputs with the test budget (a bound from the clock had taken rst_n's 10 ns input delay, signoff-3).
set_max_delay -ignore_clock_latency 12.207 -from [get_cells u_ring_rstsync.sync_stage2_reg] \
    -to [get_pins u_ring.u_core_handshake_rstsync.sync_stage*_reg/RESET_B]
set_false_path -hold -from [get_cells u_ring_rstsync.sync_stage2_reg] \
    -to [get_pins u_ring.u_core_handshake_rstsync.sync_stage*_reg/RESET_B]
set_max_delay -ignore_clock_latency 12.207 -from [get_cells u_core_rstsync.sync_stage2_reg] \
    -to [get_pins u_ring.u_ring_handshake_rstsync.sync_stage*_reg/RESET_B]
set_false_path -hold -from [get_cells u_core_rstsync.sync_stage2_reg] \
    -to [get_pins u_ring.u_ring_handshake_rstsync.sync_stage*_reg/RESET_B]

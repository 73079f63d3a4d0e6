# every port in a test mode has a quarter of the test period
set core_inputs [get_ports {in_valid in_sync in_data* res_ready sym_valid sym_last sym_data* test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_valid res_data* sym_ready
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# resets
# test_mode bypasses the reset synchronizers, so the tester drives every reset pin from rst_n and ring_rst_n
# as clocked inputs with the test budget
set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]

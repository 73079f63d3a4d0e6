# clocks, both driven by the tester at 25 MHz and still asynchronous to each other
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift: test_mode and scan_en are held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set driven_inputs [all_inputs]
set loaded_outputs [all_outputs]
source [file join [file dirname [info script]] sic_common.sdc]
source [file join [file dirname [info script]] sic_test_ports.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# board side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $driven_inputs
set_load 0.010 $loaded_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only
# Their setup and hold checks are derated as well. Every hold value in these views is negative, so the early
# factor below one is the pessimistic one.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_check 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */sky130_sram_*]

# the SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets, so they are held to the design's
# limit here, which is that of the kit's cells; the flow's copy of the macro views leaves them at its 0.5 ns default
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# crossings between clk and ring_clk
# The two clocks are asynchronous. Each crossing ends on a synchronizer's first stage or on a word that is held
# while its synchronized request or acknowledge is pending, and is bounded to one core period so that the word
# settles before its qualifier; hold is not checked across.
set ring_to_core [get_pins {u_ring.u_update_request_sync.sync_stage1_reg/D u_ring.u_snapshot_request_sync.sync_stage1_reg/D
    u_ring.cfg_run_reg/D u_ring.cfg_subtract_reg/D u_ring.clear_mask*_reg/D}]
set core_to_ring [get_pins {u_ring.u_core_alive_sync.sync_stage1_reg/D u_ring.u_update_ack_sync.sync_stage1_reg/D
    u_ring.u_snapshot_ack_sync.sync_stage1_reg/D u_ring.ring_count*_reg/D u_ring.ring_level*_reg/D
    u_ring.ring_status*_reg/D u_ring.ring_write_count*_reg/D u_ring.ring_clamp*_reg/D}]
set_max_delay -ignore_clock_latency 12.207 -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set_max_delay -ignore_clock_latency 12.207 -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# stages
set spare_input_stage 3_place
set spare_stage 3_spares
set scan_stage 3_scan

# spares
set spare_prefix spare
set spare_share 0.03
# the tree, timing repair and hold buffers add to the cell area after insertion, so the spares are sized for the
# grown area to stay at their share in the routed database
set spare_area_growth 1.25
set spare_radius 150.0
set spare_design_radius 130.0
set spare_units {
    {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__mux2_1
     sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__sdfrtp_1}
    {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2
     sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__sdfrtp_1}
}
set spare_kinds {nand2 nor2 xor2 mux2 inv buf sdfrtp}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_ring_clusters 2
set spare_cluster_width 16.0

# scan
set scan_core_clock clk
set scan_ring_clock ring_clk
set scan_core_chains {0 1 2 3 4 5 6}
set scan_ring_chains {7}
set scan_column_width 50.0
# a chain whose run starts or ends farther than this from its scan port, in um, starts or ends on a flop beside the
# scan ports
set scan_end_reach 300.0
set scan_out_buffer sky130_fd_sc_hd__buf_2
set scan_sync_patterns {*sync_stage1*}

# scan enable tree: leaves of at most this many pins within this many um, branches of a few buffers each
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_enable_branch_buffer sky130_fd_sc_hd__buf_8
set scan_enable_leaf_size 32
set scan_enable_leaf_span 180.0
set scan_enable_branch_size 6
set scan_enable_branch_span 600.0

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_stage 2_floorplan
set_flow_options
read_sdc_strict $sdc_file
check_constraints

# global placement, timing driven at the real clocks
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set fences [detach_fences]
global_placement -timing_driven -density $place_density -overflow $place_overflow
restore_fences $fences

# a buffer at every port; the placer's port buffering skips inputs under case analysis, so the test controls
# get theirs by name
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    insert_buffer -net [get_nets $port] -buffer_cell $port_buffer -buffer_name ${port}_buffer
}

# electrical repair, ties next to their loads
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 1]
estimate_parasitics -placement
repair_design
join_new_cells_to_fences
lift_stranded_cells

# cells that global placement leaves over a macro have a long way to a row
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supply
check_constraints

estimate_parasitics -placement
report_stage place
write_db $build_dir/3_place.odb
layout_dump $report_dir/3_place.boxes

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# no conb_1 padding, which crashes legalization here (see flow/place.tcl)
open_route_stage $route_input
set block [ord::get_db_block]

# global route
set route_stem 5_route
set overflow [route_globally]
puts "global route overflow $overflow"
step_done global_route

# repair at global-route parasitics; moved cells are routed again
estimate_parasitics -global_routing
corner_report 5_route_grt_before_repair
set known [instance_names]
set_max_transition $repair_slew_limit [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
global_route -start_incremental
settle $known
set overflow [route_globally -end_incremental]
puts "global route overflow after repair $overflow"
estimate_parasitics -global_routing
corner_report 5_route_grt
step_done repair

# The antenna rounds repair no timing, and each reroutes its diodes' nets through the congestion that the gate stops
# on: on rc-4 their five rounds ran over two hours after the repair had left setup at -4.059 ns. The stage stops here
# on that setup, and checks both again after them.
proc route_gate {overflow} {
    global report_dir route_overflow_limit route_setup_gate
    set setup_wns [worst_slack -max -corner ss_100C_1v60]
    set handle [open $report_dir/5_route_gate.txt w]
    puts $handle [format "overflow %d (limit %d), setup wns %.3f ns (gate %.3f ns)" $overflow $route_overflow_limit \
        $setup_wns $route_setup_gate]
    close $handle
    return [expr {$overflow <= $route_overflow_limit && $setup_wns >= $route_setup_gate}]
}
if {[worst_slack -max -corner ss_100C_1v60] < $route_setup_gate} {
    route_gate $overflow
    write_db $build_dir/5_route_grt.odb
    stage_error [format "setup wns %.3f ns after repair: antenna repair and detailed routing not started" \
        [worst_slack -max -corner ss_100C_1v60]]
}

set overflow [repair_antennas_in_fences $overflow]
puts "global route overflow after antenna repair $overflow"
check_placement -verbose
check_antennas -report_file $report_dir/5_route_antenna_grt.rpt
step_done antennas

# detailed routing starts only on a clean global route with timing nearly met
if {![route_gate $overflow]} {
    write_db $build_dir/5_route_grt.odb
    stage_error [format "global route overflow %d, setup wns %.3f ns: detailed routing not started" $overflow \
        [worst_slack -max -corner ss_100C_1v60]]
}
mirror_beside_ties
check_placement -verbose
write_db $build_dir/5_route_grt.odb

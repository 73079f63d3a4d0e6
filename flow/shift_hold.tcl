source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# Hold in the shift mode, in a session of its own because a second mode's SDC cannot be read over the first. With
# test_mode high the reset ports drive every reset pin straight, as clocked inputs with a minimum delay of 0, and the
# scan paths are live. The func repair sees neither, so removal at the core reset synchronizer missed by 1.040 ns at
# ss in shift and capture (signoff-3).
read_stage 4_cts
set_flow_options
set ::clock_tree_built 1
read_sdc_strict [file join [file dirname $sdc_file] sic_shift.sdc]
estimate_parasitics -placement
step_done load
corner_report 4_shift_before

set before_repair [instance_names]
repair_hold_and_settle $before_repair

corner_report 4_shift
report_checks -path_delay min -corner ss_100C_1v60 -group_path_count 5 > $report_dir/4_shift_hold.rpt
puts "shift: [expr {[dict size [instance_names]] - [dict size $before_repair]}] hold buffers"
write_db $build_dir/4_shift.odb
step_done write

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/route_gate.tcl

# the last antenna pass (flow/droute_antenna.tcl), the antennas it left and the routed database
set antenna_passes [llength [lindex [regexp -inline -line {^set antenna_pass_rounds \{(.*)\}$} \
    [exec cat $flow_dir/droute_antenna.tcl]] 1]]
set last_pass 5_droute_ant_$antenna_passes
open_route_stage $last_pass
set block [ord::get_db_block]
set route_stem 5_droute
set handle [open $report_dir/$last_pass.count]
set violations [string trim [read $handle]]
close $handle
file copy -force $report_dir/${last_pass}_drc.rpt $report_dir/5_route_drc.rpt

# A first pass (make route ROUTE_ITERATIONS=N) stops the detailed router after N rounds and carries its violations
# to the later stages, so that the whole sign-off can list the misses of a layout that is not yet clean; the
# violation count is written to reports/5_route_first_pass.txt and the sign-off's routing check fails on them.
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
if {!$first_pass && $violations != 0} {
    write_db $build_dir/5_route_failed.odb
    stage_error "detailed route ends with $violations violations after the antenna passes"
}

# antennas that the antenna passes left: repair, then route again; a first pass only counts them
set route_log $report_dir/5_droute_antennas.log
set restart_list $report_dir/5_droute_end_restart.txt
proc route_antenna_round {} {
    global report_dir route_end_iteration
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
watch_detailed_route $route_log
for {set round 1} {$round <= ($first_pass ? 0 : 2)} {incr round} {
    set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
    puts "antenna check round $round: $antennas"
    if {$antennas == 0} break
    # the global router follows each new diode and crashes unless it has routed the design first
    route_globally
    repair_antennas_in_fences 0
    check_placement -verbose
    # A new session repeats the rounds, and the listed pins' nets lose their wires before each round's route,
    # whichever round stopped on them.
    restart_rip_up $restart_list
    if {[catch {tee -file $route_log route_antenna_round} message]} {
        restart_or_raise $route_log $restart_list $message
    }
    set violations [route_iteration_table $route_log $report_dir/5_route_iterations_$round.txt]
    puts "detailed route violations $violations after antenna round $round"
}
step_done antenna_repair

route_gate 5_route $violations $first_pass "detailed route after antenna repair" \
    "first pass: detailed route stopped after [expr {$first_pass ? $::env(ROUTE_ITERATIONS) : 0}] rounds"

# placement parasitics here: the routed figures come from extraction, in the views and the sign-off
estimate_parasitics -placement
corner_report 5_route
report_stage 5_route
write_db $build_dir/5_route.odb
step_done write

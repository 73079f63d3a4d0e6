source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# detailed routing on the database of the route stage, which holds the global route's guides
open_route_stage 5_route_grt
set block [ord::get_db_block]
set route_stem 5_droute
# A first pass (make route ROUTE_ITERATIONS=N) stops the detailed router after N rounds and carries its violations
# to the later stages, so that the whole sign-off can list the misses of a layout that is not yet clean; the
# violation count is written to reports/5_route_first_pass.txt and the sign-off's routing check fails on them.
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
if {$first_pass} {
    set route_end_iteration $::env(ROUTE_ITERATIONS)
}

# detailed route under a watcher, which ends a run whose violation count has stopped falling
set route_log $report_dir/5_route_drt.log
set watcher $build_dir/route_watcher.tcl
set handle [open $watcher w]
puts $handle {
    lassign $argv log process patience stop_file
    set best ""
    set best_iteration 0
    while {![catch {exec kill -0 $process}]} {
        after 10000
        if {![file exists $log]} continue
        set handle [open $log]
        set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
        close $handle
        set iteration 0
        foreach {match count} $counts {
            if {$best eq "" || $count < $best} {
                set best $count
                set best_iteration $iteration
            }
            incr iteration
        }
        if {$best ne "" && $best > 0 && $iteration - 1 - $best_iteration >= $patience} {
            set handle [open $stop_file w]
            puts $handle "stopped after iteration [expr {$iteration - 1}]: the best count, $best at iteration\
                $best_iteration, has not fallen for $patience iterations"
            close $handle
            exec kill $process
            exit 1
        }
    }
}
close $handle
set stop_file $report_dir/5_route_stopped.txt
file delete -force $stop_file $route_log
exec tclsh $watcher $route_log [pid] $route_patience $stop_file &

proc route_detailed {} {
    global report_dir route_end_iteration
    # the layers are those of set_routing_layers in set_flow_options: signals on met1 to met4, clocks on met3 and met4
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
tee -file $route_log route_detailed
step_done detailed_route

# violations by iteration
proc iteration_table {log table} {
    set handle [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
    close $handle
    set handle [open $table w]
    set iteration 0
    foreach {match count} $counts {
        puts $handle [format "iteration %2d violations %d" $iteration $count]
        incr iteration
    }
    close $handle
    return [expr {[llength $counts] ? [lindex $counts end] : -1}]
}
set violations [iteration_table $route_log $report_dir/5_route_iterations.txt]
puts "detailed route violations $violations"

# antennas the router left: repair, then route again; a first pass only counts them
for {set round 1} {$round <= ($first_pass ? 0 : 2)} {incr round} {
    set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
    puts "antenna check round $round: $antennas"
    if {$antennas == 0} break
    repair_antennas_in_fences 0
    check_placement -verbose
    tee -file $route_log route_detailed
    set violations [iteration_table $route_log $report_dir/5_route_iterations_$round.txt]
    puts "detailed route violations $violations after antenna round $round"
}
step_done antenna_repair

set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
if {$first_pass} {
    set handle [open $report_dir/5_route_first_pass.txt w]
    puts $handle "first pass: detailed route stopped after $route_end_iteration rounds with $violations violations,\
        $antennas antenna violations"
    close $handle
    puts "FIRST PASS: $violations routing violations and $antennas antenna violations carried forward"
} elseif {$violations != 0} {
    write_db $build_dir/5_route_failed.odb
    stage_error "detailed route ends with $violations violations"
}

# placement parasitics here: the routed figures come from extraction, in the views and the sign-off
estimate_parasitics -placement
corner_report 5_route
report_stage 5_route
write_db $build_dir/5_route.odb
step_done write

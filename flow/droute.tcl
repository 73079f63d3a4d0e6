source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# One pass of the detailed router. Pass 1 routes the route stage's database, and each later pass starts the router
# again on the database of the pass before, whose wires it keeps, so that a stopped run resumes from its last pass.
set pass $::env(ROUTE_PASS)
set output $build_dir/5_droute_$pass.odb
set count_file $report_dir/5_droute_$pass.count
set input [expr {$pass == 1 ? "5_route_grt" : "5_droute_[expr {$pass - 1}]"}]
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]

# nothing left to route: the pass hands its input on
if {$pass > 1} {
    set handle [open $report_dir/$input.count]
    set input_violations [string trim [read $handle]]
    close $handle
    if {$input_violations == 0 || $first_pass} {
        file copy -force $build_dir/$input.odb $output
        file copy -force $report_dir/$input.count $count_file
        file copy -force $report_dir/${input}_drc.rpt $report_dir/5_droute_${pass}_drc.rpt
        puts "pass $pass: $input_violations violations in pass [expr {$pass - 1}], nothing routed"
        exit 0
    }
}

open_route_stage $input

set rounds [lindex $route_pass_rounds [expr {$pass - 1}]]
if {$first_pass} {
    set rounds $::env(ROUTE_ITERATIONS)
}

# nets of a stopped session's pins
set restart_list $report_dir/5_droute_${pass}_restart.txt
restart_rip_up $restart_list

# the layers are those of set_routing_layers in set_flow_options: signals on met1 to met4, clocks on met3 and met4
if {[catch {set violations [detailed_route_pass 5_droute_$pass $rounds]} message]} {
    restart_or_raise $report_dir/5_droute_$pass.log $restart_list $message
}
puts "pass $pass: $violations violations after $rounds rounds"

# a later pass must gain on its input
if {$pass > 1 && $violations >= $input_violations} {
    stage_error "pass $pass left $violations violations, against $input_violations before it"
}
step_done write

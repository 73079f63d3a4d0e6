source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/obstruction_widths.tcl

# The pass at the SRAMs' faces, after the last detailed-route pass.
#
# The SRAMs' obstructions stop 0.62 um inside their pin faces, in teeth 1.04 um wide between the pins, joined
# behind to one obstruction across the macro. The router's search takes each tooth at its own width and keeps the
# narrow spacing from it (met4: 0.3 um), and so walks some access wires along the face 0.36 um from a tooth. Its
# design-rule check joins the teeth to the macro's obstruction, wider than 3 um, and asks the wide spacing (met4:
# 0.4 um). A marker of that kind stays through every round (route-6: 239 at the faces after three passes). Here
# every obstruction of the SRAMs takes part in the spacing rules at the width of that joined shape, so that the
# search keeps what the check asks, and the router is run again on the last pass's wires. The widths stay in the
# database, for the antenna repair and the ECO routes after this stage.
#
# A test block of one bank (runs/pin_access/pin_access.tcl) shows the effect: after 10 rounds its east face left 3
# markers and its west face 2; with the widths declared, both faces had none after rounds 1 and 3.
set last_pass [llength $route_pass_rounds]
set input 5_droute_$last_pass
set output $build_dir/5_droute_faces.odb
set count_file $report_dir/5_droute_faces.count
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
# The router's whole schedule, as route_end_iteration: its later rounds raise the costs that the congested channel
# mouths need, and it ends when no violation is left, or by the watcher after route_patience rounds without a gain.
set rounds $route_end_iteration
# the width from which the kit's spacing tables ask their wide spacing, on met1 to met4
set joined_width 3.0

open_route_stage $input
set handle [open $report_dir/$input.count]
set input_violations [string trim [read $handle]]
close $handle

set declared [declare_obstruction_widths $sram_masters $joined_width]
puts "obstructions declared at $joined_width um: $declared"
if {$declared == 0} {
    stage_error "no routing-layer obstruction on the SRAMs $sram_masters"
}
step_done declare

if {$input_violations == 0 || $first_pass} {
    # nothing to route: the input's wires and report go on, with the widths declared
    file copy -force $report_dir/${input}_drc.rpt $report_dir/5_droute_faces_drc.rpt
    set violations $input_violations
    puts "faces: $input_violations violations in pass $last_pass, nothing routed"
} else {
    set route_log $report_dir/5_droute_faces.log
    watch_detailed_route $route_log
    proc route_faces {} {
        global report_dir rounds
        detailed_route -output_drc $report_dir/5_droute_faces_drc.rpt -droute_end_iter $rounds -verbose 1
    }
    tee -file $route_log route_faces
    step_done detailed_route
    set violations [route_iteration_table $route_log $report_dir/5_droute_faces_iterations.txt]
    puts "faces: $violations violations after $rounds rounds, against $input_violations before"
}
write_db $output
set handle [open $count_file w]
puts $handle $violations
close $handle
if {$input_violations > 0 && !$first_pass && $violations >= $input_violations} {
    stage_error "the faces' pass left $violations violations, against $input_violations before it"
}
step_done write

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# the faces' pass after the last detailed-route pass, its antennas and the routed database
open_route_stage 5_droute_faces
set block [ord::get_db_block]
set route_stem 5_droute
set handle [open $report_dir/5_droute_faces.count]
set violations [string trim [read $handle]]
close $handle
file copy -force $report_dir/5_droute_faces_drc.rpt $report_dir/5_route_drc.rpt

# A first pass (make route ROUTE_ITERATIONS=N) stops the detailed router after N rounds and carries its violations
# to the later stages, so that the whole sign-off can list the misses of a layout that is not yet clean; the
# violation count is written to reports/5_route_first_pass.txt and the sign-off's routing check fails on them.
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]

# The last violations, as an ECO: every net that a marker of the faces' pass names loses its wires, and the
# antenna round's router routes it again from the start. A marker that names no net, or more markers than
# last_violation_limit, stops the stage.
set last_violation_limit 100
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    set markers 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        incr markers
        set named 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            dict set nets [string range $source 4 end] 1
            incr named
        }
        if {!$named} {
            stage_error "a marker names no net: $line"
        }
    }
    return [list $markers [dict keys $nets]]
}
set ripped 0
if {!$first_pass && $violations != 0} {
    if {$violations > $last_violation_limit} {
        write_db $build_dir/5_route_failed.odb
        stage_error "detailed route ends with $violations violations after its passes and the faces' pass"
    }
    lassign [marker_nets $report_dir/5_droute_faces_drc.rpt] markers names
    if {$markers != $violations} {
        stage_error "the faces' report holds $markers markers, its count $violations"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_error "a marker names net $name, which the design lacks"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
        puts "last violations: $name loses its wires"
    }
    puts "last violations: $violations markers, $ripped nets routed again"
}
step_done last_violations

# antennas the router left: repair, then route again (with the nets of the last violations); a first pass only
# counts them
set route_log $report_dir/5_droute_antennas.log
proc route_antenna_round {} {
    global report_dir route_end_iteration
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
watch_detailed_route $route_log
for {set round 1} {$round <= ($first_pass ? 0 : 2)} {incr round} {
    set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
    puts "antenna check round $round: $antennas"
    if {$antennas == 0 && !($round == 1 && $ripped)} break
    # the global router gives the nets without wires their guides; it follows each new diode and crashes unless it
    # has routed the design first
    route_globally
    if {$antennas > 0} {
        repair_antennas_in_fences 0
        check_placement -verbose
    }
    tee -file $route_log route_antenna_round
    set violations [route_iteration_table $route_log $report_dir/5_route_iterations_$round.txt]
    puts "detailed route violations $violations after antenna round $round"
}
step_done antenna_repair

set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
if {$first_pass} {
    set handle [open $report_dir/5_route_first_pass.txt w]
    puts $handle "first pass: detailed route stopped after $::env(ROUTE_ITERATIONS) rounds with $violations\
        violations, $antennas antenna violations"
    close $handle
    puts "FIRST PASS: $violations routing violations and $antennas antenna violations carried forward"
} elseif {$violations != 0} {
    write_db $build_dir/5_route_failed.odb
    stage_error "detailed route ends with $violations violations after antenna repair"
}

# placement parasitics here: the routed figures come from extraction, in the views and the sign-off
estimate_parasitics -placement
corner_report 5_route
report_stage 5_route
write_db $build_dir/5_route.odb
step_done write

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# The antennas of the detailed route, in passes of their own database (5_droute_ant_N.odb), so that a stopped run
# resumes from its last pass. Pass 1 takes the last detailed-route pass: the nets of its last markers lose their
# wires, the antenna repair adds its diodes (and takes the wires of every net it mends), and the router runs its
# rounds. Each later pass starts the router again on the pass before. A pass runs 32 rounds under the watcher,
# because a restarted router cleared the congested channel mouths only in its later rounds (route-6e: 87 violations
# at round 15, 17 at round 16 and none at round 42), and 16-round antenna passes stalled at about 410 (route-6f).
set antenna_pass_rounds {32 32}
set pass $::env(ANTENNA_PASS)
set output $build_dir/5_droute_ant_$pass.odb
set count_file $report_dir/5_droute_ant_$pass.count
set input [expr {$pass == 1 ? "5_droute_[llength $route_pass_rounds]" : "5_droute_ant_[expr {$pass - 1}]"}]
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
set rounds [lindex $antenna_pass_rounds [expr {$pass - 1}]]
set route_stem 5_droute

set handle [open $report_dir/$input.count]
set input_violations [string trim [read $handle]]
close $handle
proc hand_on {message} {
    global build_dir input output report_dir count_file pass
    file copy -force $build_dir/$input.odb $output
    file copy -force $report_dir/$input.count $count_file
    file copy -force $report_dir/${input}_drc.rpt $report_dir/5_droute_ant_${pass}_drc.rpt
    puts "antenna pass $pass: $message, nothing routed"
    exit 0
}
# a first pass carries its violations and counts its antennas in flow/droute_end.tcl
if {$first_pass} {
    hand_on "first pass"
}
if {$pass > 1 && $input_violations == 0} {
    hand_on "no violation in pass [expr {$pass - 1}]"
}

open_route_stage $input
set block [ord::get_db_block]

if {$pass == 1} {
    # The last violations, as an ECO: every net that a marker of the last pass names loses its wires, and this
    # pass's router routes it again from the start. A marker that names no net, or more markers than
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
    if {$input_violations != 0} {
        if {$input_violations > $last_violation_limit} {
            stage_error "detailed route ends with $input_violations violations after its passes"
        }
        lassign [marker_nets $report_dir/${input}_drc.rpt] markers names
        if {$markers != $input_violations} {
            stage_error "the last pass's report holds $markers markers, its count $input_violations"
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
        puts "last violations: $input_violations markers, $ripped nets routed again"
    }
    step_done last_violations

    set antennas [check_antennas -report_file $report_dir/5_droute_ant_1_antenna.rpt]
    puts "antenna check: $antennas"
    if {$antennas == 0 && !$ripped} {
        hand_on "no antenna violation and no marker"
    }
    # the global router gives the nets without wires their guides; it follows each new diode and crashes unless it
    # has routed the design first
    route_globally
    if {$antennas > 0} {
        repair_antennas_in_fences 0
        check_placement -verbose
    }
    step_done antenna_repair
}

# A new session repeats pass 1's rip-up and antenna repair, so the nets of a stopped session's pins lose their
# wires after them.
set restart_list $report_dir/5_droute_ant_${pass}_restart.txt
restart_rip_up $restart_list

if {[catch {set violations [detailed_route_pass 5_droute_ant_$pass $rounds]} message]} {
    restart_or_raise $report_dir/5_droute_ant_$pass.log $restart_list $message
}
puts "antenna pass $pass: $violations violations after $rounds rounds"
# a later pass must gain on its input
if {$pass > 1 && $violations >= $input_violations} {
    stage_error "antenna pass $pass left $violations violations, against $input_violations before it"
}
step_done write

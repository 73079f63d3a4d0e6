source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

# detailed routing on the database of the route stage, which holds the global route's guides
read_stage 5_route_grt
set_flow_options
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set block [ord::get_db_block]
step_done load

# the SRAM views carry no antenna data, so their input pins take the gate areas of the run-time LEF copies
foreach master_name $sram_masters {
    set lef $build_dir/lef/$master_name.lef
    if {![file exists $lef]} {
        stage_error "no run-time LEF $lef"
    }
    set master [[ord::get_db] findMaster $master_name]
    set handle [open $lef]
    set pin ""
    set applied 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} {
                stage_error "$lef names pin $pin, which $master_name lacks"
            }
            if {![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            }
            incr applied
        }
    }
    close $handle
    if {!$applied} {
        stage_error "$lef gives no antenna gate area"
    }
    puts "$master_name: antenna gate area on $applied pins"
}


foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {args} {
    global report_dir route_congestion_iterations
    tee -file $report_dir/5_route_grt_incremental.log global_route -allow_congestion -verbose \
        -congestion_iterations $route_congestion_iterations {*}$args
    set handle [open $report_dir/5_route_grt_incremental.log]
    set log [read $handle]
    close $handle
    set overflow 0
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    return $overflow
}
# antennas with a ratio margin, a round at a time. The repair puts its diodes beside the pins, which for the
# banks' ports lie in the channels or the band under the banks, where its own legalization fails, so each
# round's diodes are moved out of the band and into the fences and legalized here, and routed again.
proc repair_antennas_in_fences {overflow} {
    global antenna_diode antenna_iterations antenna_ratio_margin
    for {set round 1} {$round <= $antenna_iterations} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations violations"
        if {$violations == 0} break
        set known [instance_names]
        # the spares' tie nets are dont_touch, and the repair stopped at the first of them that wanted a diode
        # (ODB-0373 on spare_8_high, run route-2), so they take their diodes with the mark lifted for the round
        set kept {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend kept $net
            }
        }
        if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin} message]} {
            puts "antenna repair left its diodes unplaced: $message"
        }
        foreach net $kept {
            $net setDoNotTouch 1
        }
        global_route -start_incremental
        settle $known
        set overflow [route_globally -end_incremental]
    }
    return $overflow
}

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

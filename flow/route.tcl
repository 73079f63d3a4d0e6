source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

read_stage $route_input
set_flow_options
set ::clock_tree_built 1
read_sdc_strict $sdc_file
# no conb_1 padding, which crashes legalization here (see flow/place.tcl)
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

# global route
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc global_route_step {} {
    global report_dir global_route_args route_congestion_iterations
    global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/5_route_congestion.rpt {*}$global_route_args
}
proc route_globally {args} {
    global report_dir global_route_args
    set global_route_args $args
    tee -file $report_dir/5_route_grt.log global_route_step
    set handle [open $report_dir/5_route_grt.log]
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
set overflow [repair_antennas_in_fences $overflow]
puts "global route overflow after antenna repair $overflow"
check_placement -verbose
check_antennas -report_file $report_dir/5_route_antenna_grt.rpt
step_done antennas

# detailed routing starts only on a clean global route with timing nearly met
set setup_wns [worst_slack -max -corner ss_100C_1v60]
set handle [open $report_dir/5_route_gate.txt w]
puts $handle [format "overflow %d (limit %d), setup wns %.3f ns (gate %.3f ns)" $overflow $route_overflow_limit \
    $setup_wns $route_setup_gate]
close $handle
if {$overflow > $route_overflow_limit || $setup_wns < $route_setup_gate} {
    write_db $build_dir/5_route_grt.odb
    stage_error [format "global route overflow %d, setup wns %.3f ns: detailed routing not started" $overflow \
        $setup_wns]
}
write_db $build_dir/5_route_grt.odb

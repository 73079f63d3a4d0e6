source [file join [file dirname [info script]] obstruction_widths.tcl]

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {step} {
    global stage_start step_start
    set now [clock seconds]
    puts [format "runtime %-24s %5d s (stage %5d s)" $step [expr {$now - $step_start}] [expr {$now - $stage_start}]]
    set step_start $now
}

# timing by corner, setup and hold at both
proc corner_report {stage} {
    global report_dir flow_corners
    set handle [open $report_dir/$stage.corners w]
    foreach corner $flow_corners {
        set line [format "%-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# npc.2 beside the ties
# Five cells of the kit have npc that comes within 0.255 um of conb_1's npc when they abut the tie with one side
# (rc-8's final layout: spare_92_tie beside an a21boi_0). Placement padding on conb_1 crashed legalization, so a
# neighbour that faces a tie with that side takes its other mirror image, after the last legalization of a stage.
# The table is printed by scripts/npc_neighbours.py from the kit's layouts: each cell with the mirror image about
# the y axis (1 mirrored) that breaks the rule west of a tie; east of a tie the other one does.
set tie_neighbours {a2111oi_0 1 a21boi_0 0 a21boi_2 1 and3_1 1 o21ai_0 1}
proc mirror_beside_ties {} {
    global tie_neighbours
    set block [ord::get_db_block]
    set starts {}
    set ends {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set starts [list [$box yMin] [$box xMin]] $inst
        dict set ends [list [$box yMin] [$box xMax]] $inst
    }
    set mirrored 0
    set wanted {}
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set box [$tie getBBox]
        foreach side {west east} key [list [list [$box yMin] [$box xMin]] [list [$box yMin] [$box xMax]]] {
            set found [dict exists [expr {$side eq "west" ? $ends : $starts}] $key]
            if {!$found} continue
            set neighbour [dict get [expr {$side eq "west" ? $ends : $starts}] $key]
            regexp {__(\w+)$} [[$neighbour getMaster] getName] -> cell
            if {![dict exists $tie_neighbours $cell]} continue
            set bad [expr {$side eq "west" ? [dict get $tie_neighbours $cell] : ![dict get $tie_neighbours $cell]}]
            dict lappend wanted [$neighbour getName] [expr {!$bad}]
            if {([$neighbour getOrient] in {MY R180}) != $bad} continue
            # getBBox gives the instance's own box, which follows the change, so its corner is read first;
            # setLocation places that corner whatever the orientation
            set x [[$neighbour getBBox] xMin]
            set y [[$neighbour getBBox] yMin]
            $neighbour setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$neighbour getOrient]]
            $neighbour setLocation $x $y
            incr mirrored
        }
    }
    # a cell between two ties that want opposite images
    set stuck 0
    dict for {name images} $wanted {
        if {[llength [lsort -unique $images]] > 1} {
            puts "ties: $name stands between two ties and breaks npc.2 beside one of them"
            incr stuck
        }
    }
    puts "ties: $mirrored neighbours mirrored, $stuck between two ties"
    return $stuck
}

source [file join [file dirname [info script]] new_cells.tcl]


# legalize new cells: off the macros and blockages, into the fences beside them, then the detailed placer, again
# with a longer reach when its default one fails. A cell that the placer cannot place in its fence at all, new or
# pushed aside by new ones, leaves the fence and is tried again.
proc legalize_far {} {
    global settle_displacement
    set ::legalize_failed [catch {detailed_placement -max_displacement $settle_displacement} ::legalize_message]
}
# The placer moves every cell that it likes, not only those that overlap: after the clock tree it emptied the
# middle of each channel fence, moving 2,234 cells that stood legally by up to 359 um, most to the fence's top (run
# cts-4 in runs/hub.rst), which crowded the channel mouths. Cells that were there before and keep their size are
# therefore locked while the new and resized ones are legalized round them; only if that fails does every cell
# take part.
# A known cell off the site grid is not locked either: the tree builder moves the clock gates, which drive its
# nets, to points of its own, and locked there they failed the placement check (DPL-0006, seven gates in rc-4).
proc on_site_grid {inst origin_x origin_y site_width row_height} {
    lassign [$inst getLocation] x y
    return [expr {($x - $origin_x) % $site_width == 0 && ($y - $origin_y) % $row_height == 0}]
}
proc legalize_new_only {known} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] origin_x origin_y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $known $name] &&
            [dict get $known $name] eq [[$inst getMaster] getName] &&
            [on_site_grid $inst $origin_x $origin_y $site_width $row_height]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "legalization round the [llength $locked] unchanged cells failed ($message); every cell takes part"
    }
    return [expr {!$failed}]
}
# hold repair, then the new cells of the stage (those not in known) legalized
proc repair_hold_and_settle {known} {
    global hold_margin repair_max_buffer_percent
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_max_buffer_percent
    step_done repair_hold
    settle $known
    check_placement -verbose
    estimate_parasitics -placement
    step_done legalize_repair
}

proc settle {known} {
    global settle_displacement antenna_diode
    relocate_new_buffers $known
    pull_off_obstacles $known
    join_fences_by_location $known
    if {[legalize_new_only $known]} {
        return
    }
    if {![catch {detailed_placement} message]} {
        return
    }
    puts "legalization within the default reach failed ($message), again within $settle_displacement um"
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        tee -quiet -variable log legalize_far
        if {!$::legalize_failed} {
            return
        }
        set message $::legalize_message
        set names [concat [regexp -all -inline -line {cannot place instance (\S+)\.$} $log] \
            [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $log]]
        set ungrouped 0
        foreach {match name} $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                # The placer's pass for a fence can fail with room to spare: in bank6_east, beside the west hub
                # column, each of 20 rounds took one more cell out and the next failed on another (runs cts-1 and
                # cts-3), and making the fence inclusive did not help. The fence's members leave it all at once;
                # they already stand in it, and the placer moves them little.
                set members [$group getInsts]
                puts "$name ([[$inst getMaster] getName]) finds no place in fence [$group getName], whose\
                    [llength $members] cells leave it"
                foreach member $members {
                    $group removeInst $member
                }
                incr ungrouped
            } elseif {![dict exists $known $name] && [[$inst getMaster] getName] eq $antenna_diode} {
                # a diode with no place is dropped, and its net is left to the next antenna round
                puts "$name finds no place and is removed"
                odb::dbInst_destroy $inst
                incr ungrouped
            }
        }
        if {!$ungrouped} {
            puts $log
            # the database as it failed, for diagnosis
            global build_dir
            write_db $build_dir/legalize_failed.odb
            stage_error "legalization failed: $message"
        }
    }
    global build_dir
    write_db $build_dir/legalize_failed.odb
    stage_error "legalization failed: $message"
}

# the SRAM views carry no antenna data, so their input pins take the gate areas of the run-time LEF copies
proc apply_sram_antenna_areas {} {
    global sram_masters build_dir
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
}

# antennas with a ratio margin, a round at a time. The repair puts its diodes beside the pins, which for the
# banks' ports lie in the channels or the band under the banks, where its own legalization fails, so each
# round's diodes are moved out of the band and into the fences and legalized here, and routed again by the
# calling stage's route_globally.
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

# global route with the route stage's rip-up rounds; the log and the congestion report go to the reports as
# ${route_stem}_grt.log and ${route_stem}_congestion.rpt, and the overflow is returned
proc global_route_step {} {
    global report_dir global_route_args route_congestion_iterations route_stem
    global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/${route_stem}_congestion.rpt {*}$global_route_args
}
proc route_globally {args} {
    global report_dir global_route_args route_stem
    set global_route_args $args
    tee -file $report_dir/${route_stem}_grt.log global_route_step
    set handle [open $report_dir/${route_stem}_grt.log]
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

# a routing stage's start: the database with the tree built, the SRAMs' antenna gate areas and obstruction widths,
# and the route stage's reserve on each layer
proc open_route_stage {stage} {
    global sdc_file route_layer_adjustment sram_masters joined_width
    read_stage $stage
    set_flow_options
    set ::clock_tree_built 1
    read_sdc_strict $sdc_file
    step_done load
    apply_sram_antenna_areas
    set declared [declare_obstruction_widths $sram_masters $joined_width]
    if {$declared == 0} {
        stage_error "no routing-layer obstruction on the SRAMs $sram_masters"
    }
    foreach {layer adjustment} $route_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# A watcher beside the detailed router ends a run whose violation count has not fallen for route_patience rounds,
# and says so in reports/5_route_stopped.txt.
proc watch_detailed_route {log} {
    global build_dir report_dir route_patience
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
    file delete -force $stop_file $log
    exec tclsh $watcher $log [pid] $route_patience $stop_file &
}

# violations after each round of a router log, as a table; returns the last count
proc route_iteration_table {log table} {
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

# One run of the detailed router under the watcher, on the open database: writes STEM.odb, its marker report, its
# round table and its count, and returns the count.
proc detailed_route_pass {stem rounds} {
    global build_dir report_dir
    set route_log $report_dir/$stem.log
    watch_detailed_route $route_log
    tee -file $route_log [list detailed_route -output_drc $report_dir/${stem}_drc.rpt -droute_end_iter $rounds -verbose 1]
    step_done detailed_route
    set violations [route_iteration_table $route_log $report_dir/${stem}_iterations.txt]
    write_db $build_dir/$stem.odb
    set handle [open $report_dir/$stem.count w]
    puts $handle $violations
    close $handle
    return $violations
}

# The router started again on routed wires can stop on one pin of a net that it routed before (DRT-1231, no access
# point), as route-7's second pass did on u_sched.slot_ok_reg/RESET_B. Such a pin is listed and the stage ends with
# exit code 3, and the make starts it again in a new session, which takes the wires of the listed pins' nets out
# just before it routes. Started again in the same session, the router kept the stopped run's 335 markers (trial
# route-7b).
proc restart_rip_up {restart_list} {
    if {![info exists ::env(ROUTE_RESTART)] || $::env(ROUTE_RESTART) == 0} {
        file delete -force $restart_list
        return
    }
    set handle [open $restart_list]
    set pins [read $handle]
    close $handle
    set block [ord::get_db_block]
    foreach pin $pins {
        set inst NULL
        if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
        }
        # a diode of a later antenna round is not there yet
        if {$inst eq "NULL"} {
            puts "restart $::env(ROUTE_RESTART): the design has no instance for $pin yet"
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "restart $::env(ROUTE_RESTART): [$net getName] at $pin is routed afresh"
    }
}

# after a failed route: a pin without access point in the route log is listed and the session ends with exit code 3,
# any other failure stands
proc restart_or_raise {route_log restart_list message} {
    set trace [expr {[info exists ::errorInfo] ? $::errorInfo : ""}]
    set log ""
    if {[file exists $route_log]} {
        set handle [open $route_log]
        set log [read $handle]
        close $handle
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        error $message $trace
    }
    set handle [open $restart_list a]
    puts $handle [list $pin]
    close $handle
    puts "[file rootname [file tail $route_log]] stopped on $pin, which has no access point"
    exit 3
}

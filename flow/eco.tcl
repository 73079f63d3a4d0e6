source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/route_gate.tcl

# Timing ECO on the routed database: the extracted misses are repaired by sizing and hold buffers, and only the
# nets that change are routed again. It runs in three kinds of session, each a run of this script.
set eco_dir $build_dir/eco
file mkdir $eco_dir
set eco_setup_margin 0.020
# A port is timed against the register pin nearest the mean clock arrival over the session's corners and parasitics,
# which the sign-off and the ECO choose apart: rc-8's ECO left scan_in[5] to u_estim.multiplicand_b[11]_reg/SCD at
# +0.049 ns at ff by its own measure, and the sign-off found -0.042 ns on the same layout.
set eco_hold_margin 0.100
# slew and capacitance kept this far (in percent) under their limits
set eco_design_margin 10
# Hold is repaired at the typical corner as well as the fast one, since the sign-off times it at all three: rc-8's
# ECO left scan_in[5] to u_estim.multiplicand_b[11]_reg/SCD 0.048 ns short at tt and 0.042 ns at ff.
set eco_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# one corner's parasitics, extracted in a session of its own
if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    source $flow_dir/corner.tcl
    read_corner $corner $build_dir/5_route.odb
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file \
        $rc_rules_dir/rules.openrcx.sky130A.[lindex [dict get $view_corners $corner] 1].calibre
    write_spef $eco_dir/$corner.spef
    exit 0
}

# The repair, in a session whose nets have no wires: with wires in place the resizer's changes reach the global
# router, which crashes unless it has routed the design, and once it has, the resizer estimates the changed nets
# from that global route and stops on a net whose wires reach only some of its pins (RSZ-0074). The session writes
# its changes as a plan, which the routed database then takes.
if {[info exists ::env(ECO_PLAN)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    define_corners {*}$eco_corners
    foreach corner $eco_corners {
        read_liberty -corner $corner [lindex [dict get $view_corners $corner] 0]
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/5_route.odb
    set_dont_use $dont_use
    set flow_corners {ss_100C_1v60 ff_n40C_1v95}
    set_flow_rc
    # The typical corner has no fitted wire values. Its estimates, which only the nets that the repair changes
    # take, use the fast corner's, which give the least delay and so the least hold slack.
    foreach kind {signal clock} {
        lassign [dict get $wire_rc ff_n40C_1v95 $kind] resistance capacitance
        set_wire_rc -corner tt_025C_1v80 -$kind -resistance $resistance -capacitance $capacitance
    }
    dict for {layer values} [dict get $layer_rc ff_n40C_1v95] {
        if {$layer eq "vias"} {
            foreach via $via_layers {
                set_layer_rc -corner tt_025C_1v80 -via $via -resistance $values
            }
        } else {
            lassign $values resistance capacitance
            set_layer_rc -corner tt_025C_1v80 -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
    set flow_corners $eco_corners
    set ::clock_tree_built 1
    read_sdc_strict $sdc_file
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    estimate_parasitics -placement
    foreach corner $eco_corners {
        read_spef -corner $corner $eco_dir/$corner.spef
    }
    corner_report 5_eco_before
    report_checks -path_delay min -group_path_count 5 > $report_dir/5_eco_hold_before.rpt
    report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 > $report_dir/5_eco_setup_before.rpt

    set known [instance_names]
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
    set handle [open $eco_dir/plan.tcl w]
    set hold_wns [worst_slack -min]
    set setup_wns [worst_slack -max -corner ss_100C_1v60]
    puts [format "eco: setup wns %.3f ns, hold wns %.3f ns on the extracted layout" $setup_wns $hold_wns]
    # Slew and capacitance on the extracted layout: on route-6e's layout 5,734 pins at ss stood over the slew
    # limit and 736 over their capacitance (the sign-off's electrical check, run signoff-3), where the route stage's
    # repair at global-route parasitics had left none.
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    # scan_en and test_mode are constants in func, which repair skips, while the sign-off checks slew and capacitance
    # on their nets too: after rc-10's ECO, 64 of the 88 pins over the slew limit at ss were on scan-enable nets, the
    # worst scan_enable_646/A at 2.447 ns (signoff-7). Their trees are repaired with the case analysis lifted.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set repaired [expr {[dict size [instance_names]] != [dict size $known]}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $known $name] && [dict get $known $name] ne [[$inst getMaster] getName]} {
            set repaired 1
        }
    }
    if {$repaired || $hold_wns < $eco_hold_margin || $setup_wns < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1

        # a resized cell keeps the route stage's FIRM status, which the legalizer does not move
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $known $name] || [dict get $known $name] ne [[$inst getMaster] getName]} {
                $inst setPlacementStatus PLACED
            }
        }
        settle $known
        mirror_beside_ties
        check_placement -verbose
        corner_report 5_eco_repaired

        # new, resized and moved cells, then every connection of their nets
        set nets {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set place [concat [$inst getLocation] [$inst getOrient]]
            if {![dict exists $known $name]} {
                puts $handle [list eco_create $name $master {*}$place]
            } elseif {[dict get $known $name] ne $master} {
                puts $handle [list eco_resize $name $master {*}$place]
            } elseif {[dict get $placed $name] ne $place} {
                puts $handle [list eco_move $name {*}$place]
            } else {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        dict for {name net} $nets {
            foreach iterm [$net getITerms] {
                puts $handle [list eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
            }
        }
    }
    close $handle
    exit 0
}

# A first pass (ROUTE_ITERATIONS) repairs as a full route does, then routes for as many rounds as its detailed
# route had and carries the router's violations on, as flow/droute_end.tcl does. On rc-5's first pass (eco-5, a
# trial, the flow's extraction and SDC before and after) this took hold at ss from -0.221 to +0.096 ns and at ff
# from -0.086 to +0.053 ns, setup at ss from -0.056 to -0.110 ns (scan_out[1]), and left 127 pins over the slew
# limit at ss (142 before) and 3 over their capacitance (4): the plan estimates the nets it changes from
# placement, and a first pass's wires detour.
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
set eco_rounds [expr {$first_pass ? $::env(ROUTE_ITERATIONS) : $route_end_iteration}]

# extracted parasitics at each corner of the repair, then the plan, each in a session of its own
foreach session [concat [lmap corner $eco_corners {string cat ECO_CORNER= $corner}] ECO_PLAN=1] {
    set log $report_dir/5_eco_[lindex [split $session =] 1].log
    if {[catch {exec env $session openroad -exit -no_init [file normalize [info script]] > $log 2>@1}]} {
        stage_error "eco session $session failed, see $log"
    }
    step_done $session
}
set handle [open $eco_dir/plan.tcl]
set plan [read $handle]
close $handle

open_route_stage 5_route
set block [ord::get_db_block]
if {$plan eq ""} {
    puts "eco: nothing to repair"
    # the route stage's gate passed this database; its antennas are tested again, as after a repair
    route_gate 5_eco 0 $first_pass "the routed database" "first pass: the eco repaired nothing and routed no round"
    write_db $build_dir/5_eco.odb
    step_done write
    exit 0
}

# the plan on the routed database; the global router routes the design first, since it follows every change
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
set touched {}
proc eco_place {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
}
proc eco_create {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    eco_place $inst $x $y $orient
}
proc eco_resize {name master x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    eco_place $inst $x $y $orient
}
proc eco_move {name x y orient} {
    eco_place [[ord::get_db_block] findInst $name] $x $y $orient
}
proc eco_connect {inst_name pin net_name} {
    global touched
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    dict set touched $net_name $net
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
}
eval $plan
global_connect

# Every net on a changed cell loses its wires and is routed again: the detailed router keeps a net that has wires
# as it stands, and a net split by a buffer would keep wires to pins it no longer has.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
check_placement -verbose
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
puts "eco: [regexp -all -line {^eco_(create|resize|move)} $plan] cells changed, [dict size $touched] nets routed again"
step_done plan

proc route_eco {} {
    global report_dir eco_rounds
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter $eco_rounds -verbose 1
}

# A new session makes the extraction and the plan again, so the nets of a stopped session's pins lose their wires
# after the plan's own.
set restart_list $report_dir/5_eco_restart.txt
restart_rip_up $restart_list

set route_log $report_dir/5_eco_drt.log
watch_detailed_route $route_log
if {[catch {tee -file $route_log route_eco} message]} {
    restart_or_raise $route_log $restart_list $message
}
set violations [route_iteration_table $route_log $report_dir/5_eco_iterations.txt]
step_done detailed_route
route_gate 5_eco $violations $first_pass "the eco's detailed route" \
    "first pass: the eco's detailed route stopped after $eco_rounds rounds"
write_db $build_dir/5_eco.odb
step_done write

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $flow_dir/settings_back.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : "$build_dir/spef"}]
set check_dir $report_dir/clocks
file mkdir $check_dir

# without a mode and corner, each pair is checked in a session of its own, so that no corner's latency leaks
# into another's
if {![info exists ::env(CLOCK_MODE)]} {
    set failed {}
    foreach mode $view_modes {
        foreach {corner view} $view_corners {
            set log $check_dir/${mode}_$corner.log
            set status [catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner openroad -exit -no_init \
                [file normalize [info script]] > $log 2>@1} message]
            set handle [open $check_dir/${mode}_$corner.txt]
            puts -nonewline [read $handle]
            close $handle
            if {$status} {
                lappend failed ${mode}/$corner
            }
        }
    }
    if {[llength $failed]} {
        puts "clock check failed in $failed"
        exit 1
    }
    puts "clock check passed in every mode and corner"
    exit 0
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report [open $check_dir/${mode}_$corner.txt w]
proc note {line} {
    global report
    puts $line
    puts $report $line
}
set failures 0
proc fail {line} {
    global failures
    note "FAIL $line"
    incr failures
}
proc finish {} {
    global report failures
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# one corner, the stage's layout and its extracted parasitics
lassign [dict get $view_corners $corner] cell_lib rc
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach lib $sram_libs {
    read_liberty -corner $corner $lib
}
read_db $build_dir/$stage.odb
set spef $spef_dir/$corner.spef
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
    note "$mode $corner: parasitics estimated from placement"
} elseif {![file exists $spef]} {
    fail "$mode $corner: no parasitics at $spef"
    finish
} else {
    read_spef -corner $corner $spef
}

# clock-path slew limits are taken from the mode's SDC as it sets them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    set data_only [expr {"-data_path" in $args && "-clock_path" ni $args}]
    set words [lsearch -all -inline -not -regexp $args {^-}]
    lassign $words slew objects
    if {!$data_only} {
        sta::parse_clk_cell_port_args $objects clocks cells ports
        foreach clock $clocks {
            dict set clock_slew_limits [get_name $clock] $slew
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] sic_$mode.sdc]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
    set_flow_rc
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
if {![llength [all_clocks]]} {
    fail "$mode $corner: no clocks"
    finish
}

# every pin of a tree from its port: buffer and gate pins, then register and macro clock pins as leaves
proc tree_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend pins $iterm
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" &&
            [$inst findITerm GCLK] eq "NULL"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins $output
                lappend pins {*}[tree_pins [$output getNet]]
            }
        }
    }
    return $pins
}
proc sta_pin {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    return [get_pins -quiet $name]
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set port [$block findBTerm [get_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$mode $corner $name: no source port"
        continue
    }

    # latency at each register, midway between early and late, as the port budgets take it
    set latencies {}
    set macro_latencies {}
    set leaf_slew 0.0
    foreach iterm [tree_pins [$port getNet]] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || ([$inst findITerm GCLK] ne "NULL") ||
            (![$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK")} continue
        set pin [sta_pin $iterm]
        if {$pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            set edge rise
        }
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrivals $name $corner]} continue
        set latency [expr {[dict get $arrivals $name $corner] * 1e9}]
        set leaf_slew [expr {max($leaf_slew, [get_property $pin slew_max])}]
        if {[$master isBlock]} {
            lappend macro_latencies $latency
        } else {
            lappend latencies $latency
        }
    }
    if {![llength $latencies]} {
        fail "$mode $corner $name: no register reached"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    note [format "%-8s %-13s %-9s registers %5d latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, leaf slew %.3f ns" \
        $mode $corner $name [llength $latencies] $low $high $mean $skew $leaf_slew]
    if {[llength $macro_latencies]} {
        set macro_low [tcl::mathfunc::min {*}$macro_latencies]
        set macro_high [tcl::mathfunc::max {*}$macro_latencies]
        note [format "%-8s %-13s %-9s macro pins %4d latency %.3f to %.3f ns" $mode $corner $name \
            [llength $macro_latencies] $macro_low $macro_high]
        set low [expr {min($low, $macro_low)}]
        set high [expr {max($high, $macro_high)}]
        set skew [expr {$high - $low}]
    }
    if {[dict exists $clock_skew_limit $name] && $skew > [dict get $clock_skew_limit $name]} {
        fail [format "%s %s %s: skew %.3f ns over %.3f ns" $mode $corner $name $skew \
            [dict get $clock_skew_limit $name]]
    }
    if {[dict exists $clock_latency_limit $name] && $high > [dict get $clock_latency_limit $name]} {
        fail [format "%s %s %s: insertion delay %.3f ns over %.3f ns" $mode $corner $name $high \
            [dict get $clock_latency_limit $name]]
    }

    # slew at every pin of the tree against the SDC's clock-path limit
    if {![dict exists $clock_slew_limits $name]} {
        note "$mode $corner $name: the SDC sets no clock-path transition"
        continue
    }
    set limit [dict get $clock_slew_limits $name]
    set worst 0.0
    set over 0
    set pins 0
    foreach iterm [tree_pins [$port getNet]] {
        set pin [sta_pin $iterm]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        incr pins
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr over
            if {$over <= 20} {
                note [format "  %s %.3f ns" [get_full_name $pin] $slew]
            }
        }
    }
    note [format "%-8s %-13s %-9s slew at %d tree pins, worst %.3f ns, limit %.3f ns" $mode $corner $name $pins \
        $worst $limit]
    if {$over} {
        fail "$mode $corner $name: $over tree pins over the clock-path transition of $limit ns"
    }
}
finish

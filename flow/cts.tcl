source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

read_stage $cts_input
set_flow_options
read_sdc_strict $sdc_file
# no conb_1 padding, which crashes legalization here (see flow/place.tcl)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done load

# floorplan geometry from the macro row: channel centres, the strip and the hub
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_spans {}
set bank_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {[[$inst getMaster] getName] eq $buffer_master} {
        set hub [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] $core_y1]
    } else {
        set bank_top [expr {max($bank_top, [$box yMax] / double($dbu))}]
    }
}
if {![info exists hub] || $bank_top == 0.0} {
    stage_error "no symbol buffer or no banks in the database"
}
set macro_spans [lsort -real -index 0 $macro_spans]
# the hub reaches over the hub columns to the banks on either side of the symbol buffer
lassign $hub hub_x0 hub_y0 hub_x1 hub_y1
set buffer_x0 $hub_x0
set buffer_x1 $hub_x1
foreach span $macro_spans {
    lassign $span x0 x1
    if {$x1 <= $buffer_x0} {
        set hub_x0 $x1
    } elseif {$x0 >= $buffer_x1 && $hub_x1 == $buffer_x1} {
        set hub_x1 $x0
    }
}
set hub [list $hub_x0 $hub_y0 $hub_x1 $hub_y1]
set channel_centres {}
set west_edge $core_x0
foreach span $macro_spans {
    lappend channel_centres [expr {($west_edge + [lindex $span 0]) / 2}]
    set west_edge [lindex $span 1]
}
lappend channel_centres [expr {($west_edge + $core_x1) / 2}]
set strip_y [expr {($bank_top + $core_y1) / 2}]
puts [format "strip from %.1f um, hub %s, %d channels" $bank_top $hub [llength $channel_centres]]

# a sink belongs to the hub above the symbol buffer, or else to the column of its nearest channel, which takes
# the channel itself, the band at its foot and the strip above it
proc branch_of {x y} {
    global hub channel_centres
    lassign $hub hub_x0 hub_y0 hub_x1
    if {$x >= $hub_x0 && $x <= $hub_x1 && $y >= $hub_y0} {
        return hub
    }
    set best 0
    for {set index 1} {$index < [llength $channel_centres]} {incr index} {
        if {abs($x - [lindex $channel_centres $index]) < abs($x - [lindex $channel_centres $best])} {
            set best $index
        }
    }
    return channel$best
}

proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc new_buffer {master_name name x y} {
    global block dbu
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
    set y [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# a net takes its driver's name with _net added: a netlist keeps instances and nets in one name space, and the
# crossings check's reader stopped on clk_root as both (run cts-4)
proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc buffer_pins {inst} {
    if {[set gate [$inst findITerm GCLK]] ne "NULL"} {
        return [list [$inst findITerm CLK] $gate]
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# trunk: a net reaches its taps when they all lie within the trunk reach of its driver; further taps are split
# at their median into two groups, each behind a trunk buffer on the strip towards its centre, at most the reach
# away, so that a long run becomes a chain of repeaters
set trunk_count 0
proc build_trunk {clock net x y taps} {
    global trunk_reach clock_trunk_buffer strip_y trunk_count
    set far 0.0
    foreach tap $taps {
        lassign $tap inst tap_x tap_y
        set far [expr {max($far, abs($tap_x - $x) + abs($tap_y - $y))}]
    }
    if {$far <= $trunk_reach} {
        foreach tap $taps {
            [lindex [buffer_pins [lindex $tap 0]] 0] connect $net
        }
        return
    }
    set sorted [lsort -real -index 1 $taps]
    set half [expr {([llength $sorted] + 1) / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]]]
    if {[llength $sorted] > 1} {
        lappend groups [lrange $sorted $half end]
    }
    foreach group $groups {
        set sum 0.0
        foreach tap $group {
            set sum [expr {$sum + [lindex $tap 1]}]
        }
        set step [expr {$sum / [llength $group] - $x}]
        set reach [expr {max(0.0, $trunk_reach - abs($strip_y - $y))}]
        set group_x [expr {$x + max(-$reach, min($reach, $step))}]
        set name ${clock}_trunk_[incr trunk_count]
        set buffer [new_buffer $clock_trunk_buffer $name $group_x $strip_y]
        lassign [buffer_pins $buffer] input output
        $input connect $net
        set group_net [new_clock_net $name]
        $output connect $group_net
        build_trunk $clock $group_net $group_x $strip_y $group
    }
}

# chain: a head below the root at tap height, then a repeater beside each channel tap that drives the next tap
# out, so that each net carries one tap and one hop between channel centres
proc build_chain {clock net root_x side taps} {
    global clock_trunk_buffer bank_top tap_offset trunk_count
    if {![llength $taps]} {
        return
    }
    set taps [lsort -real -index 1 $taps]
    if {$side < 0} {
        set taps [lreverse $taps]
    }
    set y [expr {$bank_top + $tap_offset}]
    set x [expr {$root_x + $side * 15.0}]
    set driven $net
    foreach tap $taps {
        set repeater [new_buffer $clock_trunk_buffer ${clock}_trunk_[incr trunk_count] $x $y]
        lassign [buffer_pins $repeater] input output
        $input connect $driven
        set driven [new_clock_net [$repeater getName]]
        $output connect $driven
        [lindex [buffer_pins [lindex $tap 0]] 0] connect $driven
        set x [expr {[lindex $tap 1] - $side * 12.0}]
    }
}

# the hub's group behind a head at its centre, the channel taps on the chains
proc build_hub_and_chains {clock root_net root_x clock_taps gates} {
    global clock_trunk_buffer trunk_count taps
    set hub_group {}
    set west {}
    set east {}
    foreach tap $clock_taps {
        lassign $tap inst tap_x
        if {[$inst getName] eq "${clock}_tap_hub"} {
            lappend hub_group $tap
        } elseif {$tap_x < $root_x} {
            lappend west $tap
        } else {
            lappend east $tap
        }
    }
    if {[dict exists $gates hub]} {
        foreach iterm [dict get $gates hub] {
            $iterm disconnect
            lappend hub_group [list [$iterm getInst] {*}[iterm_xy $iterm]]
            dict set taps [[$iterm getInst] getName] [list $clock [$iterm getInst]]
        }
    }
    if {[llength $hub_group]} {
        set hub_x [expr {[tcl::mathop::+ {*}[lmap tap $hub_group {lindex $tap 1}]] / [llength $hub_group]}]
        set hub_y [expr {[tcl::mathop::+ {*}[lmap tap $hub_group {lindex $tap 2}]] / [llength $hub_group]}]
        set head [new_buffer $clock_trunk_buffer ${clock}_trunk_[incr trunk_count] $hub_x $hub_y]
        lassign [buffer_pins $head] head_input head_output
        $head_input connect $root_net
        set head_net [new_clock_net [$head getName]]
        $head_output connect $head_net
        build_trunk $clock $head_net $hub_x $hub_y $hub_group
    }
    build_chain $clock $root_net $root_x -1 $west
    build_chain $clock $root_net $root_x 1 $east
}

# leaves under a clock pin: through buffers and clock gates (an instance with a GCLK pin) to register clock pins
# and macro pins
proc leaves_of {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gate [$inst findITerm GCLK]
        if {[[$inst getMaster] isBlock] || ($gate eq "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
            lappend leaves $iterm
            continue
        }
        if {$gate ne "NULL"} {
            set next [$gate getNet]
        } else {
            set next [[lindex [buffer_pins $inst] 1] getNet]
        }
        if {$next ne "NULL"} {
            lappend leaves {*}[leaves_of $next]
        }
    }
    return $leaves
}

# clock gates cloned by location
# A gate with more clock pins than the limit gets one copy for each cluster of its pins, split at the median along
# the longer side. A wide tree's root is split by the slew repair into twins that all hang on the gate's output, and
# the estimator's sdlclkp_4 drove 0.50 ns there (clone-0 in runs/hub.rst). The original keeps the first cluster.
proc sink_clusters {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [sink_clusters [lrange $sorted $half end] $limit]]
}
set before_clones [instance_names]
set cloned {}
foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    # only a gate that drives its clock pins directly, since a copy takes the pins off their net
    set sinks {}
    set direct 1
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] &&
            ([$inst findITerm GCLK] ne "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK")} {
            set direct 0
        }
        lappend sinks [list $iterm {*}[iterm_xy $iterm]]
    }
    if {[llength $sinks] <= $gate_sink_limit} continue
    if {!$direct} {
        puts "[$gate getName]: [llength $sinks] loads, not all of them clock pins, not cloned"
        continue
    }
    set clusters [sink_clusters $sinks $gate_sink_limit]
    set stem [string map {\\ {} [ _ ] _} [$gate getName]]
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        set cluster [lindex $clusters $index]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
        if {$index == 0} {
            set copy $gate
            set net [$output getNet]
            $copy setLocation [expr {round(($x - [[$gate getMaster] getWidth] / 2.0 / $dbu) * $dbu)}] \
                [expr {round(($y - [[$gate getMaster] getHeight] / 2.0 / $dbu) * $dbu)}]
        } else {
            set copy [new_buffer [[$gate getMaster] getName] ${stem}_clone_$index $x $y]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_clock_net [$copy getName]]
            [$copy findITerm GCLK] connect $net
            if {[$gate getGroup] ne "NULL"} {
                [$gate getGroup] addInst $copy
            }
        }
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        dict set cloned [$copy getName] 1
    }
    puts "[$gate getName]: [llength $sinks] clock pins in clusters of [lmap cluster $clusters {llength $cluster}]"
}
# the copies leave the macros and blockages for the rows beside them, and are legalized with the taps below
pull_off_obstacles [dict remove $before_clones {*}[dict keys $cloned]]

# taps and trunks for each clock from its port, and the clock gates beside the taps
set taps {}
set leaf_nets {}
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set branches {}
    set gates {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            stage_error "$clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
        }
        lassign [iterm_xy $iterm] x y
        set branch [branch_of $x $y]
        set gate [$inst findITerm GCLK]
        if {$gate ne "NULL" && [$gate getNet] ne "NULL"} {
            lappend leaf_nets [$gate getNet]
            dict lappend gates $branch $iterm
        } else {
            dict lappend branches $branch [list $iterm $x $y]
        }
    }
    dict for {branch iterms} $gates {
        if {![dict exists $branches $branch]} {
            foreach iterm $iterms {
                dict lappend branches $branch [list $iterm {*}[iterm_xy $iterm]]
            }
            dict unset gates $branch
        }
    }
    set clock_taps {}
    dict for {branch sinks} $branches {
        if {[string match channel* $branch]} {
            set tap_x [lindex $channel_centres [string range $branch 7 end]]
            set tap_y [expr {$bank_top + $tap_offset}]
        } else {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set tap_x [expr {$sum_x / [llength $sinks]}]
            set tap_y [expr {$sum_y / [llength $sinks]}]
        }
        set name ${clock}_tap_$branch
        set tap [new_buffer $clock_tap_buffer $name $tap_x $tap_y]
        set tap_net [new_clock_net $name]
        [lindex [buffer_pins $tap] 1] connect $tap_net
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend clock_taps [list $tap $tap_x $tap_y]
        lappend leaf_nets $tap_net
        dict set taps $name [list $clock $tap]
        puts [format "%-22s %5d sinks at (%7.1f, %6.1f)" $name [llength $sinks] $tap_x $tap_y]
    }
    set root_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2.0 / $dbu}]
    set root_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
    set root_x [expr {min(max($root_x, $core_x0 + 5), $core_x1 - 5)}]
    set root_y [expr {min(max($root_y, $bank_top + 5), $core_y1 - 5)}]
    set root [new_buffer $clock_root_buffer ${clock}_root $root_x $root_y]
    lassign [buffer_pins $root] input output
    $input connect $port_net
    set root_net [new_clock_net ${clock}_root]
    $output connect $root_net

    # A clock that enters over the hub gives the hub tap and the hub's clock gates a small trunk of their own, and
    # hangs the channel taps on two chains that run west and east from beside the root. The binary trunk put the
    # hub tap three trunk buffers from the root that it stands beside, and channel 0 five, at 4.36 ns before any
    # delay buffer (rc-8); the chains took the far taps to 3.80 ns (trial T4 in runs/hub.rst).
    if {$root_x < $hub_x0 || $root_x > $hub_x1} {
        build_trunk $clock $root_net $root_x $root_y $clock_taps
    } else {
        build_hub_and_chains $clock $root_net $root_x $clock_taps $gates
        dict unset gates hub
    }

    # a clock gate hangs beside the tap of its branch, so that its own subtree can be balanced against the tap
    # through a feeder beside the tap, which keeps the gates' wires off the chain: with the gates on it, a chain net
    # carried up to 0.25 pF and 0.39 ns of slew (trial T2)
    dict for {branch iterms} $gates {
        set tap [lindex [dict get $taps ${clock}_tap_$branch] 1]
        set tap_input [lindex [buffer_pins $tap] 0]
        lassign [iterm_xy $tap_input] feed_x feed_y
        set feeder [new_buffer $clock_trunk_buffer ${clock}_trunk_feed_$branch [expr {$feed_x + 12.0}] $feed_y]
        lassign [buffer_pins $feeder] feed_input feed_output
        $feed_input connect [$tap_input getNet]
        set feed_net [new_clock_net [$feeder getName]]
        $feed_output connect $feed_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $feed_net
            dict set taps [[$iterm getInst] getName] [list $clock [$iterm getInst]]
        }
    }
}
puts "trunk buffers $trunk_count, taps and clock gates [dict size $taps], nets for the tree builder [llength $leaf_nets]"
detailed_placement

# the tree builder moves the drivers of the nets that it is given, so trunk and taps are fixed where they stand
foreach inst [$block getInsts] {
    if {[string match *_root [$inst getName]] || [string match *_trunk_* [$inst getName]] ||
        [string match *_tap_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
step_done trunks

# trees below the taps and behind the clock gates
set before_tree [instance_names]
set_max_transition -clock_path $clock_slew_limit [all_clocks]
set names [lmap net $leaf_nets {$net getName}]
# Without -no_insertion_delay the builder puts a tap's registers behind a root buffer of their own when the tap
# also drives macro pins, one stage more on every channel (clkbuf_regs, 0.23 to 0.27 ns at ss on rc-8).
clock_tree_synthesis -clk_nets [join $names] -buf_list $clock_buffers -root_buf $clock_tap_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $tree_buffer_distance -apply_ndr none -repair_clock_nets -no_insertion_delay
step_done tree

settle $before_tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]
step_done legalize

# clock buffers whose sinks see a slew over the limit at the slow corner are sized up, and one at the largest
# size gets a twin beside it on the same input that takes the half of its sinks on one side
proc sta_pin {inst pin} {
    return [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"]
}
set splits 0
proc split_clock_buffer {inst} {
    global splits taps
    # A tap is a balance point measured over the registers below it, and a twin would take them out of its
    # measure and out of its delay: on the fitted wire values a split tap kept only its macros, whose delay
    # buffers then put them 5.5 ns after the registers beside them (hold -4.15 ns at ss).
    dict for {name entry} $taps {
        if {[lindex $entry 1] eq $inst} {
            return 0
        }
    }
    # nor is a trunk buffer, whose loads are laid out: twins of the chains' heads put 11 loads and 0.65 pF on the
    # root (trial T1)
    if {[string match *_trunk_* [$inst getName]]} {
        return 0
    }
    lassign [buffer_pins $inst] input output
    # nor is a root, whose twins load the clock port: on the fitted values four of them put 0.59 pF there, 4.4 ns of
    # slew and 0.47 ns between two twins' arrivals beyond the reach of pessimism removal
    if {[llength [[$input getNet] getBTerms]]} {
        return 0
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $moved {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    # a plain name: with its escapes stripped, the brackets of a tree builder's name read as a bus index, and the
    # sign-off's parasitics then found no such net (signoff-1)
    set name [string map {\\ {} [ _ ] _} [$inst getName]]_split_[incr splits]
    set twin [new_buffer [[$inst getMaster] getName] $name [expr {$sum_x / [llength $moved]}] \
        [expr {$sum_y / [llength $moved]}]]
    lassign [buffer_pins $twin] twin_input twin_output
    $twin_input connect [$input getNet]
    set net [new_clock_net [$twin getName]]
    $twin_output connect $net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    return 1
}
# the worst slew at the input pins that an output drives
proc driven_slew {output} {
    set slew 0.0
    foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set pin [sta_pin [$sink getInst] [[$sink getMTerm] getName]]
        if {$pin ne ""} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}
proc upsize_clock_buffers {} {
    global clock_buffers clock_root_buffer clock_trunk_buffer clock_tap_buffer clock_delay_buffers clock_slew_limit
    set sizes [lsort -unique [concat $clock_buffers $clock_root_buffer $clock_trunk_buffer $clock_tap_buffer \
        [dict values $clock_delay_buffers]]]
    set sizes [lsort -command {apply {{a b} {expr {[regsub {.*_} $a {}] - [regsub {.*_} $b {}]}}}} $sizes]
    set upsized 0
    set split 0
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0} continue
        set output [lindex [buffer_pins $inst] 1]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set slew [driven_slew $output]
        if {$slew <= $clock_slew_limit} continue
        if {$index < [llength $sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr upsized
        } elseif {[split_clock_buffer $inst]} {
            incr split
        } else {
            lappend slow [$inst getName]
        }
    }
    return [list $upsized $split $slow]
}
# A clock gate drives the root of its tree, whose splits hang on the gate's output: rc-4's sdlclkp_1 of the estimator
# drove three twins, 0.161 pF at 2.4 ns of slew, which put its 1,692 registers 1.7 ns after the rest of the tree
# (hold -1.989 ns at ss and 3,294 hold buffers). So a gate over the limit takes the next size of its cell.
proc upsize_clock_gates {} {
    global clock_slew_limit
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__sdlclkp_)([124])$} $master -> stem size]} continue
        if {$size == 4} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        set slew [driven_slew $output]
        if {$slew > $clock_slew_limit} {
            $inst swapMaster [[ord::get_db] findMaster $stem[expr {2 * $size}]]
            incr upsized
        }
    }
    return $upsized
}
proc repair_clock_slew {} {
    global clock_slew_limit
    set known [instance_names]
    for {set round 1} {$round <= 4} {incr round} {
        set gates [upsize_clock_gates]
        lassign [upsize_clock_buffers] upsized split slow
        incr upsized $gates
        puts "round $round: $upsized clock buffers and gates sized up, $split split, [llength $slow] still over the limit"
        if {!$upsized && !$split} break
        estimate_parasitics -placement
    }
    if {[llength $slow]} {
        puts "clock buffers over $clock_slew_limit ns: $slow"
    }
    settle $known
    estimate_parasitics -placement
}
repair_clock_slew
step_done upsize

# latency at the slow corner, midway between early and late, of one clock pin, or the mean over the register
# leaves of a tap
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc pin_latency {clock iterm} {
    global register_pins
    if {![dict exists $register_pins $iterm]} {
        return ""
    }
    set vertex [lindex [[dict get $register_pins $iterm] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals $clock ss_100C_1v60]} {
        return ""
    }
    return [expr {[dict get $arrivals $clock ss_100C_1v60] * 1e9}]
}
proc tap_latencies {clock tap} {
    set latencies {}
    foreach iterm [leaves_of [[lindex [buffer_pins $tap] 1] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set latency [pin_latency $clock $iterm]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    return $latencies
}
proc tap_latency {clock tap} {
    set latencies [tap_latencies $clock $tap]
    return [expr {[llength $latencies] ? [tcl::mathop::+ {*}$latencies] / [llength $latencies] : 0.0}]
}

# a balance point is a tap, a clock gate or a tree buffer, measured over the registers below it, or a set of
# clock pins on one net, measured over themselves; an early point gets one delay buffer ahead of it, which
# measures the buffer's delay there, and then as many as its remaining gap to the target holds
proc point_table {points} {
    global register_pins
    sta::worst_slack_cmd max
    set table {}
    foreach point $points {
        lassign $point name clock iterms
        set first [lindex $iterms 0]
        if {[dict exists $register_pins $first]} {
            set latencies {}
            foreach iterm $iterms {
                set latency [pin_latency $clock $iterm]
                if {$latency ne ""} {
                    lappend latencies $latency
                }
            }
            set latency [expr {[llength $latencies] ? [tcl::mathop::+ {*}$latencies] / [llength $latencies] : 0.0}]
        } else {
            set latency [tap_latency $clock [$first getInst]]
        }
        dict set table $name [list $clock $iterms $latency]
    }
    return $table
}
proc delay_ahead {iterms count name} {
    global clock_delay_buffers delays
    # a buffer that drives a set of registers is sized to their number, or its delay overshoots
    foreach {fanout master} $clock_delay_buffers {
        if {$fanout eq "any" || [llength $iterms] <= $fanout} break
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    for {set index 0} {$index < $count} {incr index} {
        set net [[lindex $iterms 0] getNet]
        set buffer_name ${name}_delay_[incr delays]
        set buffer [new_buffer $master $buffer_name $x $y]
        lassign [buffer_pins $buffer] buffer_input buffer_output
        $buffer_input connect $net
        set delayed [new_clock_net $buffer_name]
        $buffer_output connect $delayed
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
}
proc balance {points targets} {
    global balance_rounds balance_tolerance clock_delay_unit
    set units {}
    set previous {}
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set known [instance_names]
        set inserted 0
        dict for {name entry} [point_table $points] {
            lassign $entry clock iterms latency
            if {[dict exists $previous $name]} {
                lassign [dict get $previous $name] before count
                dict set units $name [expr {max(0.02, ($latency - $before) / $count)}]
            }
            set unit [expr {[dict exists $units $name] ? [dict get $units $name] : $clock_delay_unit}]
            set gap [expr {[dict get $targets $clock] - $latency}]
            set count [expr {$gap > max($balance_tolerance, 0.5 * $unit) ? max(1, round($gap / $unit)) : 0}]
            if {![dict exists $units $name]} {
                set count [expr {min($count, 1)}]
            }
            puts [format "round %d %-34s %.3f ns, %6.3f ns early, %2d delay buffers of %.3f ns" $round $name \
                $latency $gap $count $unit]
            dict unset previous $name
            if {$latency == 0.0 || $count == 0} continue
            dict set previous $name [list $latency $count]
            delay_ahead $iterms $count [string map {\\ {} [ _ ] _ / _} $name]
            incr inserted
        }
        if {!$inserted} break
        settle $known
        estimate_parasitics -placement
    }
}

# taps and gates to the latest of their clock, then macro clock pins to the same target, then the registers
# under each tree buffer: a buffer that drives no other clock buffer is delayed as a whole, and registers that
# hang beside other buffers on a net are delayed on a net of their own; the slew repair then runs again
set delays 0
set points {}
dict for {name entry} $taps {
    lassign $entry clock tap
    lappend points [list $name $clock [list [lindex [buffer_pins $tap] 0]]]
}
set targets {}
dict for {name entry} [point_table $points] {
    lassign $entry clock iterms latency
    if {![dict exists $targets $clock] || $latency > [dict get $targets $clock]} {
        dict set targets $clock $latency
    }
}
balance $points $targets
set macro_points {}
set register_groups {}
dict for {name entry} $taps {
    lassign $entry clock tap
    foreach iterm [leaves_of [[lindex [buffer_pins $tap] 1] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock [list $iterm]]
        } elseif {[dict exists $register_pins $iterm]} {
            dict lappend register_groups [list $clock [[[$iterm getNet] getFirstOutput] getInst]] $iterm
        }
    }
}
balance $macro_points $targets
set leaf_points {}
dict for {key iterms} $register_groups {
    lassign $key clock driver
    set buffers 0
    foreach sink [[[lindex [buffer_pins $driver] 1] getNet] getITerms] {
        set output [lindex [buffer_pins [$sink getInst]] 1]
        if {[$sink isInputSignal] && $output ne "" && [$output getNet] ne "NULL" &&
            [[$output getNet] getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
    if {!$buffers} {
        lappend leaf_points [list [$driver getName] $clock [list [lindex [buffer_pins $driver] 0]]]
    } else {
        lappend leaf_points [list [$driver getName]_registers $clock $iterms]
    }
}
balance $leaf_points $targets
set before_final [point_table $points]
repair_clock_slew
dict for {name entry} [point_table $points] {
    puts [format "after the slew repair %-34s %.3f ns, %.3f ns before" $name [lindex $entry 2] \
        [lindex [dict get $before_final $name] 2]]
}
# Leaf groups that the slew repair left early are delayed once more, to the same targets: the repair's splits
# speed up the groups below them, and left so they set the early end of the spread (3.510 ns against 3.724 ns, T7).
balance $leaf_points $targets
puts "delay buffers $delays"
step_done balance

# tree report before repair: each tap and gate with the spread of its registers, and each macro pin
sta::worst_slack_cmd max
set handle [open $report_dir/4_cts_taps.txt w]
dict for {name entry} $taps {
    lassign $entry clock tap
    set latencies [tap_latencies $clock $tap]
    if {![llength $latencies]} continue
    puts $handle [format "%-34s %-8s %5d registers %.3f ns mean, %.3f to %.3f ns" $name $clock [llength $latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::min {*}$latencies] \
        [tcl::mathfunc::max {*}$latencies]]
}
dict for {name entry} [point_table $macro_points] {
    lassign $entry clock iterms latency
    puts $handle [format "%-34s %-8s macro pin     %.3f ns" $name $clock $latency]
}
close $handle
report_clock_skew > $report_dir/4_cts_skew.txt
report_clock_latency > $report_dir/4_cts_latency.txt
step_done tree_report

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_max_transition -clock_path $clock_slew_limit [all_clocks]
estimate_parasitics -placement
check_constraints

# repair setup at the slow corner and hold at the fast corner, both loaded, after an electrical repair to a
# tighter slew than the SDC's, without which the long reset and enable nets take over a nanosecond a stage
set before_repair [instance_names]
set_max_transition $repair_slew_limit [current_design]
repair_design
step_done repair_design
repair_timing -setup -setup_margin $setup_margin
step_done repair_setup
repair_hold_and_settle $before_repair

# timing by corner
corner_report 4_cts
report_stage 4_cts
report_clock_skew >> $report_dir/4_cts_skew.txt

write_db $build_dir/4_cts.odb
step_done write

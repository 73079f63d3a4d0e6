source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_scan.tcl
source $flow_dir/report.tcl

read_stage $spare_stage
set_flow_options
read_sdc_strict $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc is_buffer {master_name} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$} $master_name]
}
proc is_inverter {master_name} {
    return [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master_name]
}

# clock root, inversions and gating of a clock pin, through buffers, inverters and clock gates
set clock_cache {}
proc clock_source {net} {
    global clock_cache
    set name [$net getName]
    if {[dict exists $clock_cache $name]} {
        return [dict get $clock_cache $name]
    }
    set result {}
    if {[llength [$net getBTerms]]} {
        set result [list [[lindex [$net getBTerms] 0] getName] 0 0]
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            set input [[$inst getFirstInput] getNet]
        } elseif {[string match *__sdlclkp_* $master]} {
            set input [[$inst findITerm CLK] getNet]
        }
        if {[info exists input] && $input ne "NULL"} {
            lassign [clock_source $input] root inversions gated
            if {$root ne ""} {
                set result [list $root [expr {$inversions + [is_inverter $master]}] \
                    [expr {$gated || [string match *__sdlclkp_* $master]}]]
            }
        }
    }
    dict set clock_cache $name $result
    return $result
}

# every flip-flop must be a scan flip-flop
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        lappend flops $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(e?df|dl[xr]|dlclkp)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    puts [join $plain \n]
    stage_error "[llength $plain] flip-flops or latches have no scan twin"
}

# flops by clock domain, with their edge
set domains [dict create $scan_core_clock {} $scan_ring_clock {}]
foreach inst $flops {
    set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    set net [[$inst findITerm $clock_pin] getNet]
    lassign [expr {$net eq "NULL" ? {} : [clock_source $net]}] root inversions
    if {![dict exists $domains $root]} {
        stage_error "[$inst getName] is clocked from '$root', which is neither $scan_core_clock nor $scan_ring_clock"
    }
    lassign [$inst getLocation] x y
    set falling [expr {($clock_pin eq "CLK_N") ^ ($inversions % 2)}]
    dict lappend domains $root [list [microns $x] [microns $y] $inst $falling]
}

# synchronizer first stages: by name, or a flop fed straight from a tie or from another domain whose output goes
# only to the data pin of one flop of its own domain
foreach root [dict keys $domains] {
    foreach entry [dict get $domains $root] {
        dict set flop_domain [[lindex $entry 2] getName] $root
    }
}
proc is_sync_first {inst} {
    global scan_sync_patterns flop_domain
    set name [$inst getName]
    foreach pattern $scan_sync_patterns {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 1
        }
    }
    set d [[$inst findITerm D] getNet]
    set q [[$inst findITerm Q] getNet]
    if {$d eq "NULL" || $q eq "NULL"} {
        return 0
    }
    set foreign 0
    if {[set driver [$d getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        if {[string match *__conb_* [[$source getMaster] getName]]} {
            set foreign 1
        } elseif {[dict exists $flop_domain [$source getName]] &&
                  [dict get $flop_domain [$source getName]] ne [dict get $flop_domain $name]} {
            set foreign 1
        }
    }
    set loads {}
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {!$foreign || [llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    set next [[$load getInst] getName]
    return [expr {[[$load getMTerm] getName] eq "D" && [dict exists $flop_domain $next] &&
                  [dict get $flop_domain $next] eq [dict get $flop_domain $name]}]
}

set sync_first {}
dict for {root entries} $domains {
    foreach entry $entries {
        if {[is_sync_first [lindex $entry 2]]} {
            lappend sync_first [string map {\\ {}} [[lindex $entry 2] getName]]
        }
    }
    puts "$root: [llength $entries] flops"
}
puts "synchronizer first stages, kept from the ends of the chains: [join $sync_first {, }]"

# the tour that every chain follows: columns between the macro edges, west to east, each visited down its west
# half and back up its east half, so that consecutive flops meet in the strip or in one channel and no wire
# crosses a macro; a flop under a macro, as in the band under the symbol buffer, joins the channel beside it
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[microns [$box xMin]] - $macro_halo}] [microns [$box yMin]] \
        [expr {[microns [$box xMax]] + $macro_halo}] [microns [$box yMax]]]
}
set core_box [$block getCoreArea]
set edges [list [microns [$core_box xMin]] [microns [$core_box xMax]]]
foreach box $obstacles {
    lappend edges [lindex $box 0] [lindex $box 2]
}
set columns {}
set edges [lsort -real -unique $edges]
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set pieces [expr {max(1, int(ceil(($x1 - $x0) / $scan_column_width)))}]
    for {set i 0} {$i < $pieces} {incr i} {
        lappend columns [expr {$x0 + ($i + 1) * ($x1 - $x0) / $pieces}]
    }
}
proc tour_key {x y} {
    global obstacles columns
    foreach box $obstacles {
        lassign $box x0 y0 x1
        if {$x > $x0 && $x < $x1 && $y < $y0} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 0.5 : $x1 + 0.5}]
        }
    }
    set column 0
    while {$column < [llength $columns] - 1 && $x >= [lindex $columns $column]} {
        incr column
    }
    set left [expr {$column ? [lindex $columns [expr {$column - 1}]] : 0.0}]
    set east [expr {$x >= ($left + [lindex $columns $column]) / 2}]
    return [list $column $east [expr {$east ? $y : -$y}]]
}
proc tour {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y
        lappend keyed [concat [tour_key $x $y] [list $entry]]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
    return [lmap item $sorted {lindex $item 3}]
}

# a chain ends at the end of its run nearer the scan ports, where its scan_out is; falling-edge flops lead, so that
# no rising-edge flop feeds one, and a synchronizer's first stage never drives scan_out
proc chain_order {entries port_x port_y} {
    lassign [lindex $entries 0] x0 y0
    lassign [lindex $entries end] x1 y1
    if {abs($x0 - $port_x) + abs($y0 - $port_y) < abs($x1 - $port_x) + abs($y1 - $port_y)} {
        set entries [lreverse $entries]
    }
    set order [concat [lsearch -all -inline -exact -index 3 $entries 1] [lsearch -all -inline -exact -index 3 $entries 0]]
    set last [llength $order]
    while {$last > 0 && [is_sync_first [lindex $order [expr {$last - 1}] 2]]} {
        incr last -1
    }
    if {$last == 0} {
        stage_error "a chain holds only synchronizer first stages"
    }
    if {$last < [llength $order]} {
        set tail [lindex $order [expr {$last - 1}]]
        set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
    }
    return $order
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_error "no port $name"
    }
    lassign [$bterm getFirstPinLocation] placed x y
    return [list [microns $x] [microns $y]]
}

# chains: each domain's flops cut into runs of equal length along the tour. A chain starts at the far end of its
# run and ends at the end nearer the scan ports. Where the start lies farther than scan_end_reach from its scan_in,
# or the end from its scan_out, the chain starts, or ends, on one more flop beside the scan ports, taken from the
# run that passes them; that run's cut is widened by as many flops, so the lengths stay equal. Every scan port then
# meets its chain beside it, within its budget (run cts-3b: chain 0 ended 2.2 mm from scan_out[0] and missed by
# 0.44 ns; run cts-4, with ends only: chain 0 started 2.3 mm from scan_in[0] and missed by 0.36 ns).
proc distance {entry x y} {
    return [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
}
proc run_sizes {total count} {
    set sizes {}
    set start 0
    for {set run 0} {$run < $count} {incr run} {
        set end [expr {($run + 1) * $total / $count}]
        lappend sizes [expr {$end - $start}]
        set start $end
    }
    return $sizes
}
proc cut_runs {entries sizes} {
    set runs {}
    set start 0
    foreach size $sizes {
        lappend runs [lrange $entries $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $runs
}
# a run's start and end, in the order that chain_order gives it
proc run_ends {entries port_x port_y} {
    set first [lindex $entries 0]
    set last [lindex $entries end]
    if {[distance $first $port_x $port_y] < [distance $last $port_x $port_y]} {
        return [list $last $first]
    }
    return [list $first $last]
}
set chains {}
set chain_heads {}
set chain_tails {}
foreach root [list $scan_core_clock $scan_ring_clock] numbers [list $scan_core_chains $scan_ring_chains] {
    set flops_in_tour [tour [dict get $domains $root]]
    set total [llength $flops_in_tour]
    set count [llength $numbers]
    set sizes [run_sizes $total $count]
    if {[lindex [lsort -integer $sizes] 0] < 3} {
        stage_error "$root has $total flops for $count chains"
    }
    # the scan ports' centre, and the run that passes nearest it
    set port_x 0.0
    set port_y 0.0
    foreach chain $numbers {
        foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
            lassign [port_location $name] x y
            set port_x [expr {$port_x + $x / (2.0 * $count)}]
            set port_y [expr {$port_y + $y / (2.0 * $count)}]
        }
    }
    set nearest 0
    foreach entry $flops_in_tour index [lsearch -all $flops_in_tour *] {
        if {[distance $entry $port_x $port_y] < [distance [lindex $flops_in_tour $nearest] $port_x $port_y]} {
            set nearest $index
        }
    }
    set donor 0
    set start 0
    foreach size $sizes run [lsearch -all $sizes *] {
        if {$nearest >= $start && $nearest < $start + $size} {
            set donor $run
        }
        incr start $size
    }
    # ends out of reach of their ports: a list of {run head|tail}
    set needs {}
    foreach chain $numbers run [lsearch -all $numbers *] entries [cut_runs $flops_in_tour $sizes] {
        lassign [port_location scan_in\[$chain\]] x0 y0
        lassign [port_location scan_out\[$chain\]] x1 y1
        lassign [run_ends $entries [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] first last
        if {[distance $last $x1 $y1] > $scan_end_reach} {
            lappend needs [list $run tail]
        }
        if {[distance $first $x0 $y0] > $scan_end_reach} {
            lappend needs [list $run head]
        }
    }
    foreach need $needs {
        set run [lindex $need 0]
        lset sizes $run [expr {[lindex $sizes $run] - 1}]
    }
    lset sizes $donor [expr {[lindex $sizes $donor] + [llength $needs]}]
    set runs [cut_runs $flops_in_tour $sizes]
    # the donor's rising-edge flops nearest the ports, never a synchronizer's first stage, serve those ends; no
    # chain here holds a falling-edge flop, which would have to lead
    set candidates {}
    foreach entry [lindex $runs $donor] {
        if {[lindex $entry 3] == 0 && ![is_sync_first [lindex $entry 2]]} {
            lappend candidates [list [distance $entry $port_x $port_y] $entry]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {[llength $needs] - 1}]]
    if {[llength $candidates] < [llength $needs]} {
        stage_error "the run beside the scan ports has too few flops for [llength $needs] chain ends"
    }
    set taken [lmap candidate $candidates {lindex $candidate 1}]
    set kept {}
    foreach entry [lindex $runs $donor] {
        if {$entry ni $taken} {
            lappend kept $entry
        }
    }
    lset runs $donor $kept
    foreach chain $numbers run [lsearch -all $numbers *] {
        lassign [port_location scan_in\[$chain\]] x0 y0
        lassign [port_location scan_out\[$chain\]] x1 y1
        set order [chain_order [lindex $runs $run] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {[llength [lsearch -all -inline -exact -index 3 $order 1]]} {
            stage_error "chain $chain holds a falling-edge flop, which a borrowed first flop would feed"
        }
        foreach need $needs flop $taken {
            lassign $need need_run end
            if {$need_run != $run} continue
            set name [string map {\\ {}} [[lindex $flop 2] getName]]
            if {$end eq "tail"} {
                lappend order $flop
                dict set chain_tails $chain $name
            } else {
                set order [linsert $order 0 $flop]
                dict set chain_heads $chain $name
            }
        }
        dict set chains $chain $order
    }
}
puts "chains started beside the scan ports: [dict size $chain_heads], ended beside them: [dict size $chain_tails]"

# stitch: scan_in to the first SCD, each Q to the next SCD, the last Q through the port's buffer to scan_out
set port_buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set dead_ties {}
dict for {chain entries} $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {[llength [$previous getITerms]]} {
        stage_error "scan_in\[$chain\] is already connected"
    }
    foreach entry $entries {
        set inst [lindex $entry 2]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$q getNet]
    }
    set port [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver [$port getFirstOutput]
    if {$driver eq "NULL"} {
        stage_error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[is_buffer $driver_master]} {
        set input [$driver_inst getFirstInput]
        set tie_net [$input getNet]
        set tie [$tie_net getFirstOutput]
        if {$tie eq "NULL" || ![string match *__conb_* [[[$tie getInst] getMaster] getName]]} {
            stage_error "scan_out\[$chain\] is already driven through [$driver_inst getName]"
        }
        $input disconnect
        $input connect $previous
    } elseif {[string match *__conb_* $driver_master]} {
        set tie_net $port
        $driver disconnect
        set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
        [$buffer getFirstInput] connect $previous
        [$buffer getFirstOutput] connect $port
        lassign [port_location scan_out\[$chain\]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round(min($y, [microns [[$block getCoreArea] yMax]] - 5) * $dbu)}]
        $buffer setPlacementStatus PLACED
    } else {
        stage_error "scan_out\[$chain\] is already driven by [$driver_inst getName]"
    }
    lappend dead_ties $tie_net
}

# ties that now drive nothing
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
foreach net $dead_ties {
    set tie [[$net getFirstOutput] getInst]
    set nets [lmap iterm [$tie getITerms] {
        expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]}
    }]
    if {[tcl::mathop::+ 0 {*}[lmap other $nets {loads $other}]] == 0} {
        odb::dbInst_destroy $tie
        foreach other $nets {
            odb::dbNet_destroy $other
        }
    }
}
global_connect

# wires from the stitching get their buffers, then legal places. A new buffer is kept in the fence that it
# stands in, or joins by its neighbours, and starts wholly inside that fence's box: the legalizer cannot take a
# cell out of a channel.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# scan enable tree
# Repair never sees scan_en, which is a constant in func, and the spares' SCE pins join its leaf nets after the
# placement built it: rc-8's scan stage left 271 of its pins over 1.2 ns, and its routed layout 4.7 ns at a spare.
# The tree is built again over every pin that scan_en reaches, functional and spare, from the port's buffer: leaves
# by fence and location, then branches over the leaves while they still merge.
proc tree_sinks {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            lassign [tree_sinks [[$inst getFirstOutput] getNet]] more_sinks more_buffers
            lappend sinks {*}$more_sinks
            lappend buffers {*}$more_buffers
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}
# split at the median of the longer side until a part is small and narrow enough
proc split_by_place {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_place [lrange $sorted $half end] $size $span]]
}
proc drive_part {part master name} {
    global block dbu
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst getFirstOutput] connect $net
    foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    return [list [$inst getFirstInput] $x $y]
}
set enable_root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]]} {
        set enable_root [[[$iterm getInst] getFirstOutput] getNet]
    }
}
if {$enable_root eq ""} {
    stage_error "scan_en has no port buffer"
}
lassign [tree_sinks $enable_root] enable_sinks enable_buffers
foreach inst $enable_buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set by_fence {}
foreach iterm $enable_sinks {
    set group [[$iterm getInst] getGroup]
    dict lappend by_fence [expr {$group eq "NULL" ? "" : [$group getName]}] [list $iterm {*}[pin_place $iterm]]
}
set level {}
set count 0
dict for {fence items} $by_fence {
    foreach part [split_by_place $items $scan_enable_leaf_size $scan_enable_leaf_span] {
        lappend level [drive_part $part $scan_enable_leaf_buffer scan_enable_[incr count]]
    }
}
set leaves [llength $level]
while {[llength $level] > $scan_enable_branch_size} {
    set parts [split_by_place $level $scan_enable_branch_size $scan_enable_branch_span]
    if {[llength $parts] == [llength $level]} break
    set next {}
    foreach part $parts {
        if {[llength $part] == 1} {
            lappend next [lindex $part 0]
        } else {
            lappend next [drive_part $part $scan_enable_branch_buffer scan_enable_[incr count]]
        }
    }
    set level $next
}
foreach item $level {
    [lindex $item 0] connect $enable_root
}
puts "scan enable: [llength $enable_sinks] pins, [llength $enable_buffers] buffers replaced by $count,\
    $leaves leaves, [llength $level] branches on the port's buffer"

# the repair buffers the branches' long nets to the port's buffer too, with the case analysis lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_new_cells_to_fences

# a new buffer that stands on a macro, where a wire's corner put it, moves to the nearest side of it that has rows
proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set halo [expr {round($macro_halo * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set lifted 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set edge [$macro getBBox]
        if {$x <= [$edge xMin] - $halo || $x >= [$edge xMax] + $halo || $y <= [$edge yMin] - $halo ||
            $y >= [$edge yMax] + $halo} continue
        set best {}
        foreach place [list [list $x [expr {[$edge yMax] + $halo + [$box getDY]}]] \
                           [list $x [expr {[$edge yMin] - $halo - [$box getDY]}]] \
                           [list [expr {[$edge xMin] - $halo - [$box getDX]}] $y] \
                           [list [expr {[$edge xMax] + $halo + [$box getDX]}] $y]] {
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {[on_row $px $py] && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $px $py]
            }
        }
        if {$best ne ""} {
            lassign $best distance px py
            $inst setLocation [expr {$px - [$box getDX] / 2}] [expr {$py - [$box getDY] / 2}]
            incr lifted
        }
        break
    }
}
puts "moved $lifted new cells off the macros"

set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} continue
        foreach boundary [$region getBoundaries] {
            set distance [expr {max([$boundary xMin] - $x, 0, $x - [$boundary xMax]) +
                                max([$boundary yMin] - $y, 0, $y - [$boundary yMax])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $group $boundary]
            }
        }
    }
    lassign $best distance group boundary
    if {$best eq "" || ($distance > 0 && [$inst getGroup] eq "NULL")} continue
    if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max([$box xMin], [$boundary xMin]), [$boundary xMax] - $width)}] \
        [expr {min(max([$box yMin], [$boundary yMin]), [$boundary yMax] - $height)}]
}
puts "joined $joined new cells to the fences that hold them"
# no conb_1 padding, which crashes legalization here (see flow/place.tcl)
lift_stranded_cells
# a fence member that finds no place in its fence leaves the fence for a second pass
if {[catch {tee -quiet -variable legalize_log {detailed_placement}} message]} {
    set left 0
    foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $legalize_log] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getGroup] ne "NULL"} {
            puts "$name leaves fence [[$inst getGroup] getName]"
            [$inst getGroup] removeInst $inst
            incr left
        }
    }
    if {!$left} {
        stage_error "legalization failed: $message"
    }
    detailed_placement
}
check_placement -verbose

# trace each chain back from its scan_out and compare with the plan; every SCE must reach scan_en
proc through_buffers {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return $net
}
dict for {chain entries} $chains {
    set net [through_buffers [[$block findBTerm scan_out\[$chain\]] getNet]]
    set traced {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
        set inst [$driver getInst]
        set traced [linsert $traced 0 [$inst getName]]
        set net [through_buffers [[$inst findITerm SCD] getNet]]
    }
    set planned [lmap entry $entries {[lindex $entry 2] getName}]
    if {$traced ne $planned || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        stage_error "chain $chain does not trace back from scan_out\[$chain\] to scan_in\[$chain\]"
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    if {[through_buffers [[$inst findITerm SCE] getNet]] ne $scan_en} {
        stage_error "[$inst getName]/SCE does not reach scan_en"
    }
}

# chain list and summary
set handle [open $report_dir/scan_chains.txt w]
puts $handle "chain order flop"
set lines {}
dict for {chain entries} $chains {
    set order 0
    set length 0.0
    set longest 0.0
    lassign [port_location scan_in\[$chain\]] px py
    foreach entry $entries {
        set inst [lindex $entry 2]
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        set hop [expr {abs($x - $px) + abs($y - $py)}]
        set length [expr {$length + $hop}]
        if {$order > 0} {
            set longest [expr {max($longest, $hop)}]
        }
        lassign [list $x $y] px py
        puts $handle "$chain $order [string map {\\ {}} [$inst getName]]"
        incr order
    }
    lassign [port_location scan_out\[$chain\]] x y
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    set root [dict get $flop_domain [[lindex $entries 0 2] getName]]
    lappend lines [format "chain %d %-8s %5d flops %8.0f um, longest hop %4.0f um, last %s" $chain $root \
        [llength $entries] $length $longest [string map {\\ {}} [[lindex $entries end 2] getName]]]
}
close $handle
set handle [open $report_dir/scan_summary.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle

estimate_parasitics -placement
report_stage scan
write_db $build_dir/$scan_stage.odb
write_verilog $build_dir/$scan_stage.v

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/settings_scan.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
if {![file exists $database]} {
    puts "ERROR: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc is_buffer {master_name} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$} $master_name]
}
proc is_inverter {master_name} {
    return [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master_name]
}
proc is_tie {net} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    return [string match *__conb_* [[[$driver getInst] getMaster] getName]]
}

# spares by name, and the standard-cell area with taps and spares but without fill
set spares {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ||
        [regexp {__(fill|decap)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${spare_prefix}_(\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName]]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
    }
}
if {![llength $spares]} {
    puts "FAIL: no spare cells named ${spare_prefix}_*"
    exit 1
}
set share [expr {$spare_area / $cell_area}]
puts [format "spare area %.0f um2 of %.0f um2 standard cells: %.2f %% (at least %.2f %%)" $spare_area $cell_area \
    [expr {100 * $share}] [expr {100 * $spare_share}]]
if {$share < $spare_share} {
    fail "spare area is below its share"
}

# kinds, dont_touch, tied inputs and open outputs
set by_kind {}
set flops {}
foreach inst $spares {
    regexp "^${spare_prefix}_\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    dict lappend by_kind $kind [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name [$inst getName]
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[$inst isDoNotTouch]} {
            fail "spare flop $name is dont_touch, which stops the tree builder"
        }
        if {![is_tie [[$inst findITerm D] getNet]]} {
            fail "spare flop $name takes its D from no tie"
        }
        continue
    }
    if {![$inst isDoNotTouch]} {
        fail "spare gate $name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![is_tie $net]} {
            fail "spare gate input $name/[[$iterm getMTerm] getName] is not tied"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            fail "spare gate output $name/[[$iterm getMTerm] getName] drives a load"
        }
    }
}
foreach kind $spare_kinds {
    if {![dict exists $by_kind $kind]} {
        fail "no spare of kind $kind"
        dict set by_kind $kind {}
    }
}
puts "spare cells: [join [lmap kind $spare_kinds {format "%s %d" $kind [llength [dict get $by_kind $kind]]}] {, }]"

# coverage: every sample point of the rows, outside macros and hard blockages, has a spare of each kind within
# the radius
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 5.0}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set rows [lsort -real -index 1 $rows]
set buckets {}
dict for {kind places} $by_kind {
    foreach place $places {
        lassign $place x y
        dict lappend buckets $kind,[expr {int(floor($x / $spare_radius))}],[expr {int(floor($y / $spare_radius))}] $place
    }
}
set points 0
set missed {}
foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    for {set y [expr {ceil($row_y0 / $step) * $step}]} {$y < $row_y1} {set y [expr {$y + $step}]} {
        for {set x [expr {ceil($row_x0 / $step) * $step}]} {$x <= $row_x1} {set x [expr {$x + $step}]} {
            set blocked 0
            foreach box $obstacles {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            incr points
            set bx [expr {int(floor($x / $spare_radius))}]
            set by [expr {int(floor($y / $spare_radius))}]
            foreach kind $spare_kinds {
                set found 0
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        set key $kind,[expr {$bx + $dx}],[expr {$by + $dy}]
                        if {![dict exists $buckets $key]} continue
                        foreach place [dict get $buckets $key] {
                            if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $spare_radius} {
                                set found 1
                                break
                            }
                        }
                        if {$found} break
                    }
                    if {$found} break
                }
                if {!$found} {
                    dict lappend missed $kind [format "(%.1f, %.1f)" $x $y]
                }
            }
        }
    }
}
puts [format "coverage: %d points on a %.1f um grid, radius %.0f um" $points $step $spare_radius]
dict for {kind where} $missed {
    fail "[llength $where] points have no $kind within $spare_radius um, first at [lindex $where 0]"
}

# spare flops on ungated leaves of the core and ring clocks
proc clock_root {net} {
    set gated 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [[$inst getFirstInput] getNet]
        } elseif {[string match *__sdlclkp_* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    if {$net eq "NULL"} {
        return {}
    }
    return [list [[lindex [$net getBTerms] 0] getName] $gated]
}
set clocked [dict create $scan_core_clock 0 $scan_ring_clock 0]
foreach inst $flops {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
    if {![dict exists $clocked $root] || $gated} {
        fail "spare flop [$inst getName] is clocked from '$root'[expr {$gated ? " through a clock gate" : ""}]"
        continue
    }
    dict incr clocked $root
}
dict for {root count} $clocked {
    puts "spare flops on $root: $count"
    if {$count == 0} {
        fail "no spare flop on $root"
    }
}

# spare flops on the chains, traced from each scan_out back to its scan_in
proc through_buffers {net} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
           [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return $net
}
set on_chain {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [through_buffers [$bterm getNet]]
    set members {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
        set inst [$driver getInst]
        if {[dict exists $members [$inst getName]]} break
        dict set members [$inst getName] 1
        set net [through_buffers [[$inst findITerm SCD] getNet]]
    }
    if {$net eq "NULL" || [[lindex [concat [$net getBTerms] NULL] 0] getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain does not trace back from scan_out\[$chain\] to scan_in\[$chain\]"
    }
    foreach name [dict keys $members] {
        dict set on_chain $name $chain
    }
}
set off 0
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        incr off
        if {$off <= 10} {
            fail "spare flop [$inst getName] is on no chain"
        }
    }
}
puts "spare flops on chains: [expr {[llength $flops] - $off}] of [llength $flops]"

# the map of the database read, when asked for
if {[info exists ::env(SPARE_MAP)]} {
    set handle [open $::env(SPARE_MAP) w]
    puts $handle [format "%-7s %-24s %-26s %9s %8s" cluster cell master x_um y_um]
    foreach inst [lsort -dictionary [lmap inst $spares {list [$inst getName] $inst}]] {
        lassign $inst name inst
        regexp "^${spare_prefix}_(\\d+)_" $name -> cluster
        lassign [$inst getLocation] x y
        puts $handle [format "%-7d %-24s %-26s %9.2f %8.2f" $cluster $name [[$inst getMaster] getName] [microns $x] \
            [microns $y]]
    }
    close $handle
}

if {$failures} {
    puts "check_spares: $failures failures"
    exit 1
}
puts "check_spares: pass"

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_scan.tcl
source $flow_dir/report.tcl

read_stage $spare_input_stage
set_flow_options
read_sdc_strict $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        stage_error "the database already holds spare cells ([$inst getName])"
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# standard-cell area ahead of the spares, taps included and fill excluded
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# obstacles: macros with their halo and hard blockages
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# and the parts of the core without rows, such as the band under the banks, merged over rows with equal gaps
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [list [microns [$box yMin]] [microns [$box yMax]]] [list [microns [$box xMin]] [microns [$box xMax]]]
}
set open {}
foreach level [lsort -real -index 0 [dict keys $levels]] {
    lassign $level y0 y1
    set gaps {}
    set x $core_x0
    foreach span [lsort -real -index 0 [dict get $levels $level]] {
        lassign $span x0 x1
        if {$x0 > $x + 0.01} {
            lappend gaps [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $core_x1 - 0.01} {
        lappend gaps [list $x $core_x1]
    }
    set next {}
    foreach gap $gaps {
        if {[dict exists $open $gap]} {
            dict set next $gap [dict get $open $gap]
        } else {
            dict set next $gap $y0
        }
    }
    dict for {gap start} $open {
        if {![dict exists $next $gap]} {
            lappend obstacles [list [lindex $gap 0] $start [lindex $gap 1] $y0]
        }
    }
    set open $next
    set top $y1
}
dict for {gap start} $open {
    lappend obstacles [list [lindex $gap 0] $start [lindex $gap 1] $top]
}

proc is_free {x y} {
    global obstacles core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
        return 0
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# free area as columns between the obstacles' edges, merged where their free spans agree
set edges [list $core_x0 $core_x1]
foreach box $obstacles {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
        if {$x > $core_x0 && $x < $core_x1} {
            lappend edges $x
        }
    }
}
set edges [lsort -real -unique $edges]
set columns {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x0 [lindex $edges $i]
    set x1 [lindex $edges [expr {$i + 1}]]
    set blocked {}
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0} {
            lappend blocked [list [expr {max($by0, $core_y0)}] [expr {min($by1, $core_y1)}]]
        }
    }
    set spans {}
    set y $core_y0
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span by0 by1
        if {$by0 > $y} {
            lappend spans [list $y $by0]
        }
        set y [expr {max($y, $by1)}]
    }
    if {$y < $core_y1} {
        lappend spans [list $y $core_y1]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $spans} {
        lset columns end 1 $x1
    } else {
        lappend columns [list $x0 $x1 $spans]
    }
}

# a grid of clusters in each free rectangle, with every point of it within the design radius of one
set candidates {}
foreach column $columns {
    lassign $column x0 x1 spans
    set width [expr {$x1 - $x0}]
    foreach span $spans {
        lassign $span y0 y1
        set height [expr {$y1 - $y0}]
        set best {}
        for {set nx 1} {$nx <= 1000} {incr nx} {
            set half_width [expr {$width / $nx / 2.0}]
            if {$half_width >= $spare_design_radius} continue
            set half_height [expr {sqrt($spare_design_radius ** 2 - $half_width ** 2)}]
            set ny [expr {int(ceil($height / (2.0 * $half_height) - 1e-9))}]
            if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
                set best [list $nx $ny]
            }
            if {$half_height >= $height / 2.0} break
        }
        lassign $best nx ny
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                lappend candidates [list [expr {$x0 + ($i + 0.5) * $width / $nx}] \
                    [expr {$y0 + ($j + 0.5) * $height / $ny}]]
            }
        }
    }
}

# drop clusters whose points are all covered by others, smallest cover first, on a 10 um sample of the free area
set step 10.0
set points {}
for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
        if {[is_free $x $y]} {
            lappend points [list $x $y]
        }
    }
}
set covers {}
set count [lrepeat [llength $points] 0]
foreach candidate $candidates {
    lassign $candidate cx cy
    set covered {}
    set index 0
    foreach point $points {
        lassign $point x y
        if {abs($x - $cx) <= $spare_design_radius && abs($y - $cy) <= $spare_design_radius &&
            hypot($x - $cx, $y - $cy) <= $spare_design_radius} {
            lappend covered $index
            lset count $index [expr {[lindex $count $index] + 1}]
        }
        incr index
    }
    lappend covers $covered
}
set uncovered [llength [lsearch -all -exact $count 0]]
if {$uncovered} {
    stage_error "$uncovered sample points lie outside every cluster"
}
set order [lsort -integer -indices [lmap covered $covers {llength $covered}]]
set kept {}
foreach index $order {
    set redundant 1
    foreach point [lindex $covers $index] {
        if {[lindex $count $point] < 2} {
            set redundant 0
            break
        }
    }
    if {$redundant} {
        foreach point [lindex $covers $index] {
            lset count $point [expr {[lindex $count $point] - 1}]
        }
    } else {
        lappend kept [lindex $candidates $index]
    }
}
set clusters [lsort -real -index 1 [lsort -real -index 0 $kept]]
puts "spare clusters: [llength $candidates] candidates, [llength $clusters] kept"

# cells per cluster from the share of the grown cell area
set unit_area 0.0
foreach unit $spare_units {
    foreach name $unit {
        set master [$db findMaster $name]
        set unit_area [expr {$unit_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set unit_area [expr {$unit_area / [llength $spare_units]}]
set target_area [expr {$spare_share * $spare_area_growth * $cell_area / (1.0 - $spare_share)}]
set units [expr {int(ceil($target_area / ([llength $clusters] * $unit_area)))}]
puts [format "spare target %.0f um2 of %.0f um2 cells: %d units of %.1f um2 in each cluster" \
    $target_area $cell_area $units $unit_area]

# clock sinks by root port, through buffers, inverters and clock gates; a spare flop takes the clock net of the
# nearest flop that no gate stops
proc is_buffer {master_name} {
    return [regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|clkdlybuf|dlymetal)\w*_\d+$} $master_name]
}
proc ungated_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$inst getLocation] x y
                lappend sinks [list [microns $x] [microns $y] $net $inst]
            }
        }
    }
    return $sinks
}
proc nearest {items x y} {
    set best {}
    foreach item $items {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $item]
        }
    }
    return [lindex $best 1]
}
set core_sinks [ungated_sinks $scan_core_clock]
set ring_sinks [ungated_sinks $scan_ring_clock]
if {![llength $core_sinks] || ![llength $ring_sinks]} {
    stage_error "no ungated flip-flop on $scan_core_clock or $scan_ring_clock"
}

# the clusters that see the most ring flops take the ring clock
set ring_counts {}
foreach cluster $clusters {
    lassign $cluster cx cy
    set near 0
    foreach sink $ring_sinks {
        if {hypot([lindex $sink 0] - $cx, [lindex $sink 1] - $cy) <= $spare_radius} {
            incr near
        }
    }
    lappend ring_counts $near
}
set ring_clusters [lrange [lsort -integer -decreasing -indices $ring_counts] 0 [expr {$spare_ring_clusters - 1}]]

# fence regions by box: a cluster in a channel joins that channel's group and starts inside its box, since the
# legalizer crashes on group cells that start across a fence edge
proc fence_group {x y} {
    global dbu
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] &&
                $y * $dbu < [$box yMax]} {
                return [list [lindex [$region getGroups] 0] [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    return [list NULL -1e9 1e9]
}

# scan enable from the nearest functional flop, which follows any buffering of scan_en
set scan_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {__s?e?df} [[$inst getMaster] getName]] && [set sce [$inst findITerm SCE]] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend scan_sinks [list [microns $x] [microns $y] [$sce getNet]]
    }
}

# clusters: one tie, gates tied low with open outputs, flops holding a tied value
set tie_master [$db findMaster $spare_tie]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_cells {}
set untouchable {}
set index 0
foreach cluster $clusters {
    lassign $cluster cx cy
    set ring [expr {[lsearch -exact $ring_clusters $index] >= 0}]
    set clock [nearest [expr {$ring ? $ring_sinks : $core_sinks}] $cx $cy]
    set clock_net [lindex $clock 2]
    set scan_enable [lindex [nearest $scan_sinks $cx $cy] 2]
    lassign [fence_group $cx $cy] group fence_x0 fence_x1
    set cx [expr {min(max($cx, $fence_x0 + $spare_cluster_width / 2), $fence_x1 - $spare_cluster_width / 2)}]
    set prefix ${spare_prefix}_$index

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend untouchable $tie $low $high
    set cells [list $tie]

    set counts {}
    for {set u 0} {$u < $units} {incr u} {
        foreach name [lindex $spare_units [expr {$u % [llength $spare_units]}]] {
            regexp {__([a-z0-9]+)_\d+$} $name -> kind
            set cell_name ${prefix}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict incr counts $kind
            set inst [odb::dbInst_create $block [$db findMaster $name] $cell_name]
            if {[regexp {__s?df} $name]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm SCE] connect $scan_enable
                # the spare holds its own state until the chains are stitched
                set q [odb::dbNet_create $block ${cell_name}_q]
                [$inst findITerm Q] connect $q
                [$inst findITerm SCD] connect $q
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend untouchable $inst
            }
            lappend cells $inst
        }
    }

    # cells side by side in rows around the cluster's centre; the legalizer moves them to free sites
    set row_width 0.0
    set rows [list {}]
    foreach inst $cells {
        set width [microns [[$inst getMaster] getWidth]]
        if {$row_width + $width > $spare_cluster_width} {
            lappend rows {}
            set row_width 0.0
        }
        lset rows end [concat [lindex $rows end] [list $inst]]
        set row_width [expr {$row_width + $width}]
    }
    set y [expr {$cy - [llength $rows] * $row_height / 2}]
    foreach row $rows {
        set x [expr {max($cx - $spare_cluster_width / 2, $fence_x0)}]
        foreach inst $row {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
        }
        set y [expr {$y + $row_height}]
    }
    lappend spare_cells [list $index $cx $cy [$clock_net getName] [expr {$group eq "NULL" ? "-" : [$group getName]}] $cells]
    incr index
}

# dont_touch only once the supplies are connected, since global_connect skips such cells
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

# no conb_1 padding, which crashes legalization here (see flow/place.tcl)
detailed_placement
check_placement -verbose

# spare map and area
set spare_area 0.0
set handle [open $report_dir/spare_map.txt w]
puts $handle [format "%-7s %9s %8s %-10s %-11s %-24s %-26s %9s %8s" cluster x_um y_um clock fence cell master \
    cell_x_um cell_y_um]
foreach entry $spare_cells {
    lassign $entry index cx cy clock_name fence cells
    foreach inst $cells {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        if {[$master getName] ne $spare_tie} {
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        puts $handle [format "%-7d %9.2f %8.2f %-10s %-11s %-24s %-26s %9.2f %8.2f" $index $cx $cy $clock_name \
            $fence [$inst getName] [$master getName] [microns $x] [microns $y]]
    }
}
close $handle
set summary [format "spares: %d clusters, %d units each, %.0f um2, %.2f %% of %.0f um2 cells with them, %d on %s" \
    [llength $clusters] $units $spare_area [expr {100 * $spare_area / ($cell_area + $spare_area)}] \
    [expr {$cell_area + $spare_area}] [llength $ring_clusters] $scan_ring_clock]

estimate_parasitics -placement
report_stage spares
puts $summary
set handle [open $report_dir/spares.txt a]
puts $handle $summary
close $handle
write_db $build_dir/$spare_stage.odb

# Repair buffers join no fence, so one whose every neighbour belongs to a single fence is put into that fence;
# otherwise the legalizer pushes it out of the channel.
proc join_new_cells_to_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                set group [$neighbour getGroup]
                lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none"} {
            [$block findGroup $groups] addInst $inst
            incr joined
        }
    }
    puts "joined $joined new cells to their fences"
}

# floorplan regions as {name {x0 y0 x1 y1} ...} in database units: fences, the strip, the hub over the symbol
# buffer and the band under it
proc floorplan_regions {} {
    global bank_master buffer_master channel_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            dict lappend regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bank_top [$core yMin]
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq $bank_master} {
            set bank_top [expr {max($bank_top, [$box yMax])}]
            lappend banks [list [$box xMin] [$box xMax]]
        } elseif {$master eq $buffer_master} {
            set buffer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign $buffer buffer_x0 buffer_y0 buffer_x1 buffer_y1
    # the hub spans the symbol buffer's neighbours: above the buffer, and the columns beside it less the banks'
    # channel fences
    set hub_x0 [$core xMin]
    set hub_x1 [$core xMax]
    foreach bank $banks {
        lassign $bank x0 x1
        if {$x1 <= $buffer_x0} {
            set hub_x0 [expr {max($hub_x0, $x1)}]
        } elseif {$x0 >= $buffer_x1} {
            set hub_x1 [expr {min($hub_x1, $x0)}]
        }
    }
    set fence [expr {round($channel_width * $dbu)}]
    dict set regions hub [list [list $hub_x0 $buffer_y1 $hub_x1 [$core yMax]] \
        [list [expr {$hub_x0 + $fence}] $buffer_y0 $buffer_x0 $buffer_y1] \
        [list $buffer_x1 $buffer_y0 [expr {$hub_x1 - $fence}] $buffer_y1]]
    dict set regions strip [list [list [$core xMin] $bank_top $hub_x0 [$core yMax]] \
        [list $hub_x1 $bank_top [$core xMax] [$core yMax]]]
    dict set regions buffer_band [list [list $buffer_x0 [$core yMin] $buffer_x1 $buffer_y0]]
    return $regions
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# utilization as the plan defines it: standard cells with taps and spares, fill excluded, over the core less the
# macro footprints; and the same by region
proc utilization_report {} {
    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set regions [floorplan_regions]
    set macro_boxes {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$master isBlock]} {
            lappend macro_boxes $rect
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            lappend cells $rect
        }
    }
    set free [overlap $core_box $core_box]
    foreach box $macro_boxes {
        set free [expr {$free - [overlap $box $core_box]}]
    }
    set used 0.0
    foreach box $cells {
        set used [expr {$used + [overlap $box $box]}]
    }
    set lines [list [format "utilization %.2f %% (%.0f um2 of %.0f um2)" [expr {100 * $used / $free}] \
        [expr {$used / $dbu2}] [expr {$free / $dbu2}]]]
    set figures [dict create utilization_pct [format %.2f [expr {100 * $used / $free}]] \
        cell_area_um2 [format %.0f [expr {$used / $dbu2}]]]
    dict for {name boxes} $regions {
        set area 0.0
        set taken 0.0
        foreach box $boxes {
            set area [expr {$area + [overlap $box $box]}]
            foreach macro $macro_boxes {
                set area [expr {$area - [overlap $box $macro]}]
            }
            foreach cell $cells {
                set taken [expr {$taken + [overlap $box $cell]}]
            }
        }
        lappend lines [format "  %-12s %6.2f %% (%.0f um2 of %.0f um2)" $name [expr {100 * $taken / $area}] \
            [expr {$taken / $dbu2}] [expr {$area / $dbu2}]]
        dict set figures density_${name}_pct [format %.2f [expr {100 * $taken / $area}]]
    }
    return [list $lines $figures]
}

# timing at the slow corner (setup) and the fast corner (hold), utilization, cells; also kept as key value pairs
proc report_stage {stage} {
    global report_dir
    set setup_wns [worst_slack -max -corner ss_100C_1v60]
    set setup_tns [total_negative_slack -max -corner ss_100C_1v60]
    set hold_wns [worst_slack -min -corner ff_n40C_1v95]
    set hold_tns [total_negative_slack -min -corner ff_n40C_1v95]
    lassign [utilization_report] lines figures
    set handle [open $report_dir/$stage.txt w]
    foreach line [concat [list [format "setup ss_100C_1v60 wns %.3f ns tns %.3f ns" $setup_wns $setup_tns] \
        [format "hold  ff_n40C_1v95 wns %.3f ns tns %.3f ns" $hold_wns $hold_tns] \
        "cells [llength [[ord::get_db_block] getInsts]]"] $lines] {
        puts $line
        puts $handle $line
    }
    close $handle
    set handle [open $report_dir/$stage.figures w]
    puts $handle "setup_wns_ns [format %.3f $setup_wns]"
    puts $handle "setup_tns_ns [format %.3f $setup_tns]"
    puts $handle "hold_wns_ns [format %.3f $hold_wns]"
    dict for {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
    report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -format full_clock_expanded \
        > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 > $report_dir/${stage}_hold.rpt
}

# boxes for the layout picture, one a line: kind x0 y0 x1 y1
proc layout_dump {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set die [$block getDieArea]
    puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    set kinds {g_lane lane u_estim estim u_replica replica u_spine spine g_bank bank u_sched sched u_symq symq
        u_intake intake u_readout readout u_ring ring}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [string map {\\ ""} [$inst getName]]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } else {
            set kind other
            foreach {prefix label} $kinds {
                if {[string first $prefix $name] == 0} {
                    set kind $label
                    break
                }
            }
        }
        set box [$inst getBBox]
        puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            puts $handle "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    close $handle
}

# Global placement can leave cells that tie two fences of one bank on top of the macro between them, with the
# fences and the band around them, too far from a free row for the legalizer. Such a cell is lifted to the row
# above the macro before legalization.
# The global router counts a macro that reaches into a route cell as blocking that cell's vertical edges, so the
# route cells that hold a macro's north face and its pins have no way up there: the pins' wires leave along that
# cell row, sideways past the macro. pin_row_clear gives the first standard-cell row wholly above the route cell
# row that holds a face at face (dbu), and block_pin_rows keeps the rows between empty under a hard blockage, so
# that the cell row's tracks serve the pins alone (run place-8 in runs/hub.rst: before it, the select fences'
# bottom row and the strip's cells there overflowed about 60 such edges over the banks). The blockages are made
# before legalization and not in the floorplan, as the global placer counts every hard blockage inside every fence
# and diverged with them (GPL-0305).
proc pin_row_clear {block face} {
    global gcell_pitch
    set pitch [expr {round($gcell_pitch * [$block getDbUnitsPerMicron])}]
    set edge [expr {(($face + $pitch - 1) / $pitch) * $pitch}]
    set core_y0 [[$block getCoreArea] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [expr {$core_y0 + (($edge - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
}
proc block_pin_rows {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set made 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] \
            [pin_row_clear $block [$box yMax]]
        incr made
    }
    puts "$made macro north faces keep their route cell row free of cells"
}

proc lift_stranded_cells {} {
    global macro_halo bank_master
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set blocked {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    # A cell over a macro or its keep-out, which has no rows, goes to the first row clear of the macro's pin route
    # cells, one in a foreign fence to the row above the fence. A cell of no fence is lifted from twice a bank's
    # keep-out, which takes in the rows between the keep-out and the fence beside it (0.8 um, too narrow for a
    # clkbuf_4): eight long-wire buffers of the repair stood there and failed legalization (DPL-0036, rc-1's rebuild).
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set clear [pin_row_clear $block [$box yMax]]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] $clear "" $clear]
            if {[[$inst getMaster] getName] eq $bank_master} {
                lappend blocked [list [expr {[$box xMin] - 2 * $halo}] [expr {[$box xMax] + 2 * $halo}] $clear "" \
                    $clear unfenced]
            }
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend blocked [list [$box xMin] [$box xMax] [$box yMax] [$region getName] \
                [expr {[$box yMax] + $row_height}]]
        }
    }
    # A fence member inside its own fence stays, and a cell beside a fence is not in it. Spans widened by 5 um lifted
    # cells out of rows of their own, spare clusters among them, up to 640 um (place-9c in runs/hub.rst).
    set lifted 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set group [$inst getGroup]
        set own [expr {$group eq "NULL" ? "" : [$group getName]}]
        lassign [$inst getLocation] x y
        set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
        if {$group ne "NULL" && [inside_fence $group $centre $y]} continue
        foreach area $blocked {
            lassign $area x0 x1 top name target reach
            if {$name ne "" && $name eq $own} continue
            if {$reach eq "unfenced" && $group ne "NULL"} continue
            if {$centre >= $x0 && $centre < $x1 && $y < $top} {
                $inst setLocation $x $target
                incr lifted
                break
            }
        }
    }
    puts "lifted $lifted cells off macros and fences"
}
proc inside_fence {group x y} {
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Global route: overflow by region from the congestion report, and the east-west ledger of the strip, which counts
# the nets that cross a north-south cut on each layer against the layer's tracks there
proc route_report {congestion guides} {
    global report_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions [floorplan_regions]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend regions macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set overflow_by [dict create]
    set total 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        set overflow 0
        while {[gets $handle line] >= 0} {
            if {[regexp {overflow:(\d+)} $line -> overflow]} continue
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
            set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
            set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
            set where other
            dict for {name boxes} $regions {
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                        set where [expr {[string match bank* $name] ? "channels" : $name}]
                    }
                }
            }
            dict incr overflow_by $where $overflow
            incr total $overflow
        }
        close $handle
    }
    set lines [list "overflow total $total"]
    foreach where {strip hub channels buffer_band macros other} {
        lappend lines [format "  %-12s %d" $where [expr {[dict exists $overflow_by $where] ? [dict get $overflow_by $where] : 0}]]
    }

    # cuts at both ends of the hub and midway along each half of the strip
    lassign [lindex [dict get $regions hub] 0] hub_x0 hub_y0 hub_x1
    lassign [lindex [dict get $regions strip] 0] strip_x0 strip_y0 strip_x1 strip_y1
    set core [$block getCoreArea]
    set cuts [list west_half [expr {($hub_x0 + [$core xMin]) / 2}] hub_west $hub_x0 hub_east $hub_x1 \
        east_half [expr {($hub_x1 + [$core xMax]) / 2}]]
    set crossing [dict create]
    set handle [open $guides]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5} continue
        lassign $line x0 y0 x1 y1 layer
        if {$y0 < $strip_y0 || $y1 > $strip_y1 + 1} continue
        foreach {cut x} $cuts {
            if {$x0 < $x && $x1 > $x} {
                dict incr crossing $cut,$layer
            }
        }
    }
    close $handle
    set tech [ord::get_db_tech]
    lappend lines "strip ledger: nets across a north-south cut, and the layer's tracks over the strip height"
    foreach layer {met1 met3} {
        set pitch [[$tech findLayer $layer] getPitch]
        set tracks [expr {($strip_y1 - $strip_y0) / $pitch}]
        set row "  $layer tracks $tracks:"
        foreach {cut x} $cuts {
            set count [expr {[dict exists $crossing $cut,$layer] ? [dict get $crossing $cut,$layer] : 0}]
            append row [format " %s %d" $cut $count]
        }
        lappend lines $row
    }
    set handle [open $report_dir/groute.txt a]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
    return $total
}

# New cells of a stage (buffers of the repairs, the tree builder's and the antenna repair's cells) are put where
# their nets want them, off the macros, and into the fences where they stand, before the legalizer places them.

# a new cell this close to a fence joins it, which takes in the halo between a fence and its macro, in um
set fence_reach 3.0
# a new clock cell that serves no fence is taken out by the placer from within this distance of the fence's top, in
# um; deeper in a channel it is lifted to the strip first, beyond the placer's reach
set fence_exit 100.0

# every instance's name, with its master, so that settle can tell a resized cell from an unchanged one
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# A repair buffer stands where its repair put it, which the legalizer can move far when that spot is over a macro
# or in a fence that the buffer does not belong to; a chain of them then runs up and down its channel. In rc-2's
# shift-stage database the macro output g_bank[0].u_port.dout1[20] reached its one load, 235 um away, through six
# long-wire buffers at 380, 730, 556, 641, 746 and 714 um in its channel, and channel 1 carried 252 nets across
# a cut at 650 um for 165 signals (120 in the build on the LEF's wire values, route-6e). So the new signal
# repeaters (buffers and inverters with one load) are laid out along the path from the driver's pin to the load's
# (path_point): a chain of them, evenly, and one alone halfway (relocate-1 and relocate-2 in runs/hub.rst). Cells
# whose nets reach a port stay by the port, and clock cells where the tree builder put them.
proc relocatable_cells {known} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set input ""
        set output ""
        set other 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                incr other
            } elseif {[$iterm isOutputSignal] && $output eq ""} {
                set output $net
            } elseif {[$iterm isInputSignal] && $input eq ""} {
                set input $net
            } else {
                incr other
            }
        }
        # a buffer that splits a net's loads stays where its repair put it, near the driver that it shields: moved
        # to its pins' median, the estimator's exponent register drove 0.27 pF and setup fell from -1.61 to
        # -5.49 ns (relocate-1)
        if {$input ne "" && $output ne "" && !$other && [llength [$output getITerms]] == 2} {
            lappend cells [list $inst $input $output]
        }
    }
    return $cells
}
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
# The point at a fraction of the path between two points that keeps off the macros and the blockages above them. The straight
# path is taken when none stands in the points' box; else an L with its corner above or beside the lower point,
# when it keeps off; else the path over their tops, through the strip, as every net between two channels runs. In rc-3's shift-stage
# database the scheduler's read-out address ro_read_address[5] ran from the hub at 436 um across bank 6 to a
# long-wire buffer in bank 4's east channel, where the electrical repair had put it on the net's Steiner tree.
proc crosses {x0 y0 x1 y1 obstacles} {
    foreach macro $obstacles {
        lassign $macro mx0 my0 mx1 my1
        if {min($x0, $x1) < $mx1 && max($x0, $x1) > $mx0 && min($y0, $y1) < $my1 && max($y0, $y1) > $my0} {
            return 1
        }
    }
    return 0
}
proc path_point {xa ya xb yb obstacles fraction} {
    if {![crosses $xa $ya $xb $yb $obstacles]} {
        return [list [expr {round($xa + ($xb - $xa) * $fraction)}] [expr {round($ya + ($yb - $ya) * $fraction)}]]
    }
    if {$ya > $yb} {
        lassign [list $xa $ya $xb $yb] xb yb xa ya
        set fraction [expr {1.0 - $fraction}]
    }
    if {![crosses $xa $ya $xa $yb $obstacles] && ![crosses $xa $yb $xb $yb $obstacles]} {
        set path [list $xa $ya $xa $yb $xb $yb]
    } elseif {![crosses $xa $ya $xb $ya $obstacles] && ![crosses $xb $ya $xb $yb $obstacles]} {
        set path [list $xa $ya $xb $ya $xb $yb]
    } else {
        set top $yb
        foreach macro $obstacles {
            lassign $macro mx0 my0 mx1 my1
            if {min($xa, $xb) < $mx1 && max($xa, $xb) > $mx0} {
                set top [expr {max($top, $my1)}]
            }
        }
        set path [list $xa $ya $xa $top $xb $top $xb $yb]
    }
    set length 0
    set points [llength $path]
    for {set i 0} {$i + 3 < $points} {incr i 2} {
        incr length [expr {abs([lindex $path [expr {$i + 2}]] - [lindex $path $i]) + \
            abs([lindex $path [expr {$i + 3}]] - [lindex $path [expr {$i + 1}]])}]
    }
    set left [expr {round($length * $fraction)}]
    for {set i 0} {$i + 3 < $points} {incr i 2} {
        lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step >= $left} {
            if {$x1 != $x0} {
                return [list [expr {$x0 + ($x1 > $x0 ? $left : -$left)}] $y0]
            }
            return [list $x0 [expr {$y0 + ($y1 > $y0 ? $left : -$left)}]]
        }
        set left [expr {$left - $step}]
    }
    return [lrange $path end-1 end]
}
# A macro's pin lies inside the macro's box with its halo, so every path from it crossed that box and took the path
# over the tops, whose points lie in the box for a pin low on a bank's face, and the repeaters there stayed where
# they stood. The pin is taken this far beyond the nearest face of the box that holds it, in dbu. The channels'
# rows and fences start 0.35 and 0.81 um beyond the halo; with the pin two sites out, the repeaters stood half
# outside their fence, and the legalizer put 153 of them (of 1,055 in a trial on rc-4's shift-stage database) more
# than 20 um away, at the fence's ends; eight sites out, 83 (relocate-3).
proc face_point {x y obstacles offset} {
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set faces [list [expr {$x - $x0}] [list [expr {$x0 - $offset}] $y] \
                [expr {$x1 - $x}] [list [expr {$x1 + $offset}] $y] \
                [expr {$y - $y0}] [list $x [expr {$y0 - $offset}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $offset}]]]
            set best ""
            foreach {distance point} $faces {
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $point]
                }
            }
            return [lindex $best 1]
        }
    }
    return [list $x $y]
}
# the row segments by row, to tell a point that a cell can stand on: there are no rows under the banks, and a
# median there failed legalization (157 cells, relocate-1)
proc row_segments {} {
    set block [ord::get_db_block]
    set segments {}
    set bottom ""
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
        if {$bottom eq "" || [$box yMin] < $bottom} {
            set bottom [$box yMin]
        }
        set height [$box dy]
    }
    return [list $bottom $height $segments]
}
proc on_row {rows x y} {
    lassign $rows bottom height segments
    set key [expr {$bottom + (($y - $bottom) / $height) * $height}]
    if {![dict exists $segments $key]} {
        return 0
    }
    foreach segment [dict get $segments $key] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}
# the macros with their halo, and the placement blockages (soft ones too unless hard_only), as boxes in dbu
proc obstacle_boxes {hard_only} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {$hard_only && [$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $obstacles
}
# The repeaters are taken chain by chain, from the first, whose driver is no repeater, to the last, and the k cells of
# a chain go to the fractions 1/(k+1) to k/(k+1) of the path from the chain's driver to its load. Moved halfway
# between their neighbours in eight rounds, as before, a chain that its repair had strung up and down a channel kept
# its turns: in rc-4's shift-stage database the one from g_bank[0].u_port.dout1[30] at 194 um to its register at
# 707 um stood at 11, 337, 642, 724, 5, 324 and 683 um after eight more rounds.
proc relocate_new_buffers {known} {
    set cells [relocatable_cells $known]
    set block [ord::get_db_block]
    set rows [row_segments]
    set obstacles [obstacle_boxes 1]
    set offset [expr {8 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set members {}
    foreach cell $cells {
        dict set members [[lindex $cell 0] getName] $cell
    }
    set kept 0
    set travel 0
    set chains 0
    set longest 0
    foreach cell $cells {
        set driver [[lindex $cell 1] getFirstOutput]
        if {$driver eq "NULL" || [dict exists $members [[$driver getInst] getName]]} continue
        # the chain from this head to the first load that is no repeater
        set chain {}
        while 1 {
            lassign $cell inst input output
            lappend chain $inst
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst} {
                    set load $iterm
                }
            }
            set next [[$load getInst] getName]
            if {![dict exists $members $next] || [llength $chain] > [llength $cells]} break
            set cell [dict get $members $next]
        }
        incr chains
        set count [llength $chain]
        set longest [expr {max($longest, $count)}]
        # Chains from a bank's face would stand in one column along it, and the legalizer took some of a
        # column's cells to the ends of the channel's fence: with the unchanged cells locked, 75 of 1,055 moved
        # more than 20 um, the chain from dout1[30] back to 11, 345, 650, 642, 642 and 656 um (relocate-3).
        # Spread over one to five offsets, 45 moved more than 20 um, and that chain stood at 269 to 658 um.
        set spread [expr {$offset * (1 + $chains % 5)}]
        set from [face_point {*}[pin_point $driver] $obstacles $spread]
        set to [face_point {*}[pin_point $load] $obstacles $spread]
        for {set i 0} {$i < $count} {incr i} {
            set inst [lindex $chain $i]
            lassign [path_point {*}$from {*}$to $obstacles [expr {($i + 1.0) / ($count + 1)}]] x y
            # a point off the rows or in a blockage leaves the cell where it stands
            if {![on_row $rows $x $y] || [blocked $x $y $obstacles]} {
                incr kept
                continue
            }
            set box [$inst getBBox]
            set new_x [expr {int($x - [$box getDX] / 2)}]
            set new_y [expr {int($y - [$box getDY] / 2)}]
            lassign [$inst getLocation] old_x old_y
            incr travel [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
            $inst setLocation $new_x $new_y
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "laid out %d new repeaters in %d chains (up to %d cells) along their paths, %.0f um moved, %d kept\
        where they stood" [llength $cells] $chains $longest [expr {double($travel) / $dbu}] $kept]
}

# A new clock cell serves a fence when a signal neighbour is in it, or, for a clock buffer, when at least half of
# the pins that it drives are. A hub clock buffer that the tree builder dropped at a channel mouth therefore stays
# out: with such buffers in bank6_east, beside the west hub column, the placer's fence pass failed (DPL-0017, run
# cts-1 in runs/hub.rst).
proc serves_fence {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} continue
            set in 0
            set all 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                incr all
                if {[[$other getInst] getGroup] eq $group} {
                    incr in
                }
            }
            if {$all > 0 && 2 * $in >= $all} {
                return 1
            }
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getGroup] eq $group} {
                return 1
            }
        }
    }
    return 0
}
proc join_fences_by_location {known} {
    global fence_reach fence_exit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($fence_reach * $dbu)}]
    set exit_reach [expr {round($fence_exit * $dbu)}]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq ""} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    set moved 0
    set lifted 0
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set distance $reach
        set depth 0
        foreach fence $boxes {
            lassign $fence group x0 y0 x1 y1
            set away [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
            if {$away <= $distance} {
                set nearest $group
                set distance $away
                set depth [expr {$away == 0 ? $y1 - $y : 0}]
            }
        }
        if {$nearest eq ""} continue
        # a signal cell, placed by its nets, joins the fence that it stands in or beside
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {!$clock_cell || [serves_fence $inst $nearest]} {
            $nearest addInst $inst
            incr joined
            continue
        }
        if {$depth == 0} continue
        # A clock cell deep in a channel whose fence it does not serve goes to the fence it serves, at its own
        # height, or else up to the strip. The rule was made for long-wire buffers, which stood where the repair
        # had left them (rc-2c: a buffer of bank 5's port logic in bank 3's west channel, whose net crossed bank
        # 3), and which are now placed by their nets.
        set served ""
        foreach fence $boxes {
            if {[lindex $fence 0] ne $nearest && [serves_fence $inst [lindex $fence 0]]} {
                set served $fence
                break
            }
        }
        set width [[$inst getMaster] getWidth]
        if {$served ne ""} {
            lassign $served group x0 y0 x1 y1
            $inst setLocation [expr {min(max($x - $width / 2, $x0), $x1 - $width)}] \
                [expr {min(max([lindex [$inst getLocation] 1], $y0), $y1 - [[$inst getMaster] getHeight])}]
            $group addInst $inst
            incr moved
        } elseif {$depth > $exit_reach} {
            foreach fence $boxes {
                if {[lindex $fence 0] eq $nearest} {
                    set top [lindex $fence 4]
                }
            }
            $inst setLocation [lindex [$inst getLocation] 0] [expr {$top + $reach}]
            incr lifted
        }
    }
    puts "joined $joined new cells to the fences they stand in, moved $moved to the fences they serve and lifted\
        $lifted out of channels they do not serve"
    keep_members_inside
}

# Every fence member stands wholly inside its fence before legalization. A cell joins a fence that it stands beside
# or straddles, and in rc-11's place stage one long-wire buffer (buf_16) stood with its west edge 0.83 um outside
# bank6_west; the legalizer then moved about 200 of the fence's other cells from the middle of the channel, whose
# rows they filled to a third, up to its last 85 um under the strip, and the route stage's global route sent 205 nets
# round through the band under the banks (runs/hub.rst). With that buffer inside, the same legalization left them
# where they stood.
proc keep_members_inside {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set best ""
        foreach fence [[$group getRegion] getBoundaries] {
            set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box getDX])}]
            set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box getDY])}]
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        if {$best eq "" || [lindex $best 0] == 0} continue
        lassign $best distance x y
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
        incr moved
    }
    puts "moved $moved fence members wholly inside their fences"
}

# the tree builder puts some buffers at the centre of their sinks, and the resizer some next to macro pins or
# ports, which can be over a macro, in the band under the banks or outside the core: those go into the core and
# to the nearest free edge of the obstacle, a channel or the strip, before they join a fence
proc blocked {x y obstacles} {
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc pull_off_obstacles {known} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set obstacles [obstacle_boxes 0]
    # the band under the banks has no rows: 157 cells moved there from over the banks failed legalization (relocate-1)
    set rows [row_segments]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        # the antenna repair fixes its diodes, which are moved all the same
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        set box [$inst getBBox]
        set width [$box getDX]
        set height [$box getDY]
        set x [expr {[$box xMin] + $width / 2}]
        set y [expr {[$box yMin] + $height / 2}]
        set inside_x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - $width)}]
        set inside_y [expr {min(max($y, [$core yMin] + $height), [$core yMax] - $height)}]
        if {$inside_x != $x || $inside_y != $y} {
            set x $inside_x
            set y $inside_y
            $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            incr moved
        }
        # A cell off the rows goes beside the macro above or below it: under the banks the only rows within the
        # legalizer's reach are the channels', so a repair buffer of the route stage left in the band failed
        # legalization with every cell free (eight in rc-4).
        set off_row [expr {![on_row $rows $x $y]}]
        if {![blocked $x $y $obstacles] && !$off_row} continue
        set best ""
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1} continue
            if {$y <= $y0 || $y >= $y1} {
                if {!$off_row} continue
                set sides [list [list [expr {$x0 - $width}] $y] [list [expr {$x1 + $width}] $y]]
            } else {
                set sides [list [list [expr {$x0 - $width}] $y] [list [expr {$x1 + $width}] $y] \
                    [list $x [expr {$y0 - $height}]] [list $x [expr {$y1 + $height}]]]
            }
            foreach point $sides {
                lassign $point new_x new_y
                if {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] ||
                    $new_y > [$core yMax] || [blocked $new_x $new_y $obstacles] || ![on_row $rows $new_x $new_y]} {
                    continue
                }
                set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $new_x $new_y]
                }
            }
        }
        if {$best ne ""} {
            lassign $best distance new_x new_y
            $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
            incr moved
        }
    }
    puts "moved $moved new cells into the core and off the macros and blockages"
}

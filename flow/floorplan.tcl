source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_views
read_verilog $build_dir/synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc snap {microns step} {
    return [expr {ceil($microns / $step - 1e-6) * $step}]
}

# macros by master and name, in floorplan order
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}
set macros {}
foreach entry $macro_order {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$entry eq "buffer" && $master eq $buffer_master} {
            lappend found $inst
        } elseif {$master eq $bank_master && [regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> index] && $index == $entry} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_error "macro $entry: [llength $found] instances found"
    }
    lappend macros $entry [lindex $found 0]
}

# core from the macro row, the channels, the band and the strip
set row_width 0.0
set row_height_macros 0.0
dict for {entry inst} $macros {
    set master [$inst getMaster]
    set orient [expr {$entry eq "buffer" ? $buffer_orient : $bank_orient}]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        lassign [list $height $width] width height
    }
    dict set macro_size $entry [list $width $height $orient]
    set row_width [expr {$row_width + $width}]
    set row_height_macros [expr {max($row_height_macros, $height)}]
}
set core_x0 $core_margin
set core_y0 [expr {2 * $row_height}]
# the symbol buffer stands between two hub columns, which widen its channels
set core_width [snap [expr {$row_width + ([llength $macro_order] + 1) * $channel_width + 2 * $hub_column}] \
    $site_width]

# macro tops stand 0.8 um above a global-route cell edge (6.9 um), which routed where other offsets overflowed
proc gcell_top {bottom_min height} {
    global gcell_pitch gcell_offset
    set n [expr {ceil(($bottom_min + $height - $gcell_offset) / $gcell_pitch - 1e-6)}]
    return [expr {$n * $gcell_pitch + $gcell_offset}]
}
set bank_top [gcell_top [expr {$core_y0 + $band_height}] $row_height_macros]
# the height follows from the outline's aspect ratio, and the strip takes what the macro row leaves
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
if {$core_y0 + $core_height - $bank_top < $strip_height} {
    stage_error [format "strip of %.1f um under the %.1f um minimum" [expr {$core_y0 + $core_height - $bank_top}] \
        $strip_height]
}
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] -site $site
make_tracks

# macro row: equal channels, a hub column on each side of the symbol buffer, tops on the route grid, banks on the
# met4 tracks
set met4_grid [$block findTrackGrid [$tech findLayer met4]]
set met4_offset [expr {[lindex [$met4_grid getGridX] 0] / double($dbu)}]
set met4_pitch [expr {([lindex [$met4_grid getGridX] 1] - [lindex [$met4_grid getGridX] 0]) / double($dbu)}]
set spare_width [expr {$core_width - $row_width - 2 * $hub_column}]
set channel [expr {$spare_width / ([llength $macro_order] + 1)}]
set x [expr {$core_x0 + $channel}]
set previous_entry edge
dict for {entry inst} $macros {
    if {$entry eq "buffer" || $previous_entry eq "buffer"} {
        set x [expr {$x + $hub_column}]
    }
    set previous_entry $entry
    lassign [dict get $macro_size $entry] width height orient
    set row_left [snap [expr {$x - $site_width / 2}] $site_width]
    set left $row_left
    if {$entry ne "buffer"} {
        set shift [expr {fmod($met4_offset - $bank_track_inset - $left, $met4_pitch)}]
        set shift [expr {$shift - $met4_pitch * round($shift / $met4_pitch)}]
        set left [expr {$left + $shift}]
    }
    set top [gcell_top [expr {$core_y0 + $band_height}] $height]
    set bottom [expr {$top - $height}]
    $inst setOrient $orient
    $inst setLocation [to_dbu $left] [to_dbu $bottom]
    $inst setPlacementStatus FIRM
    puts [format "macro %-8s %-34s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $entry [$inst getName] $orient \
        $left $bottom [expr {$left + $width}] $top]
    set x [expr {$row_left + $width + $channel}]
}

# pins by edge: front end to the north, decoder to the south, ring west to east
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
proc edge_range {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}
set hub_inst [dict get $macros buffer]
set hub_box [$hub_inst getBBox]
set hub_x0 [expr {[$hub_box xMin] / double($dbu)}]
set hub_x1 [expr {[$hub_box xMax] / double($dbu)}]
set centre [expr {($hub_x0 + $hub_x1) / 2}]
set strip_y0 $bank_top
set strip_y1 [expr {$core_y0 + $core_height}]
set_io_pin_constraint -region [edge_range top $hub_x0 [expr {$centre - 50}]] -pin_names [port_names in_*]
set_io_pin_constraint -region [edge_range top [expr {$centre - 50}] [expr {$centre - 6}]] \
    -pin_names [port_names scan_in* test_mode scan_en]
set_io_pin_constraint -region [edge_range top [expr {$centre - 6}] [expr {$centre + 6}]] -pin_names [port_names clk rst_n]
set_io_pin_constraint -region [edge_range top [expr {$centre + 6}] [expr {$centre + 50}]] -pin_names [port_names scan_out*]
set_io_pin_constraint -region [edge_range top [expr {$centre + 50}] $hub_x1] -pin_names [port_names res_*]
# Each symbol data pin stands on the south edge under the buffer's data input of its bit, so that pin, pin register,
# write register and macro pin of a bit stand in one column of the band under the buffer. With all the symbol pins
# under the west hub column, every bit's wires ran along the band into the buffer's west corner, where the route
# stage's global route overflowed and detoured the pins' nets by 1.5 to 1.9 mm (grt-rc4 in runs/hub.rst).
set met2_grid [$block findTrackGrid [$tech findLayer $pin_ver_layer]]
set met2_offset [expr {[lindex [$met2_grid getGridX] 0] / double($dbu)}]
set met2_pitch [expr {([lindex [$met2_grid getGridX] 1] - [lindex [$met2_grid getGridX] 0]) / double($dbu)}]
set data_pins 0
foreach iterm [$hub_inst getITerms] {
    if {![regexp {^din0\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_x [expr {$met2_offset + $met2_pitch * round(($pin_x - $met2_offset) / $met2_pitch)}]
    place_pin -pin_name "sym_data\[$bit\]" -layer $pin_ver_layer -location [list $pin_x 0] -force_to_die_boundary
    incr data_pins
}
if {$data_pins != [llength [port_names sym_data*]]} {
    stage_error "symbol data pins: $data_pins placed under the buffer's data inputs"
}
# the symbol handshake pins sit under the west hub column, whose rows reach the south edge, beside the queue's control
set_io_pin_constraint -region [edge_range bottom [expr {$hub_x0 - $hub_column + $channel}] [expr {$hub_x0 - 10}]] \
    -pin_names [port_names sym_valid sym_last sym_ready]
set_io_pin_constraint -region [edge_range left $strip_y0 $strip_y1] -pin_names [port_names ring_in_* ring_clk ring_rst_n]
set_io_pin_constraint -region [edge_range right $strip_y0 $strip_y1] -pin_names [port_names ring_out_*]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -corner_avoidance 10

# keep-out in the band under the banks, which is routing for their south-facing port-1 pins: the rows there are
# cut back to the channels and the band under the symbol buffer
set cuts {}
set band_top 0
dict for {entry inst} $macros {
    if {$entry eq "buffer"} continue
    set box [$inst getBBox]
    set halo [to_dbu $macro_halo]
    lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    set band_top [$box yMin]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_top} continue
    set site_object [$row getSite]
    set step [$site_object getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x [$box xMin]
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x0 cut_x1
        lappend segments [list $x $cut_x0]
        set x $cut_x1
    }
    lappend segments [list $x [$box xMax]]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
        lassign $segment x0 x1
        set first [expr {$step * int(ceil(double($x0 - [$box xMin]) / $step)) + [$box xMin]}]
        set sites [expr {($x1 - $first) / $step}]
        if {$sites <= 0} continue
        odb::dbRow_create $block ${name}_[incr part] $site_object $first $y $orient HORIZONTAL $sites $step
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# bank ports fenced into their channels: a bank owns the half of each channel that it faces, the whole channel at
# a core edge, or a channel's width beside a hub column
set columns {}
set previous_edge [to_dbu $core_x0]
set previous_entry edge
dict for {entry inst} $macros {
    set box [$inst getBBox]
    lappend columns [list $previous_entry $entry $previous_edge [$box xMin]]
    set previous_edge [$box xMax]
    set previous_entry $entry
}
lappend columns [list $previous_entry edge $previous_edge [to_dbu [expr {$core_x0 + $core_width}]]]
set fence_y0 [to_dbu $core_y0]
set fence_y1 [to_dbu $bank_top]
set halo [to_dbu $macro_halo]
set site_dbu [to_dbu $site_width]
set channel_sites [expr {round($channel / $site_width)}]
set fences {}
foreach column $columns {
    lassign $column west east x0 x1
    # a fence that touches the cut rows beside a macro is charged their whole area by the placer, so it stands one
    # site clear of the keep-out, on the site grid, which the banks' faces are not
    set row_x0 [to_dbu $core_x0]
    if {$west ne "edge"} {
        set x0 [expr {$row_x0 + $site_dbu * (($x0 + $halo - $row_x0 + $site_dbu - 1) / $site_dbu + 1)}]
    }
    if {$east ne "edge"} {
        set x1 [expr {$row_x0 + $site_dbu * (($x1 - $halo - $row_x0) / $site_dbu - 1)}]
    }
    set banks [lmap side [list $west $east] {expr {[string is integer $side] ? $side : [continue]}}]
    if {[llength $banks] == 2} {
        set middle [expr {$site_dbu * round(($x0 + $x1) / 2.0 / $site_dbu)}]
        dict lappend fences $west [list $x0 $fence_y0 $middle $fence_y1]
        dict lappend fences $east [list $middle $fence_y0 $x1 $fence_y1]
    } elseif {$west eq "buffer"} {
        # beside a hub column the bank keeps a channel's width, on the site grid, and the column is free for the
        # hub's logic
        dict lappend fences $east [list [expr {$x1 - $channel_sites * $site_dbu}] $fence_y0 $x1 $fence_y1]
    } elseif {$east eq "buffer"} {
        dict lappend fences $west [list $x0 $fence_y0 [expr {$x0 + $channel_sites * $site_dbu}] $fence_y1]
    } elseif {[llength $banks] == 1} {
        dict lappend fences [lindex $banks 0] [list $x0 $fence_y0 $x1 $fence_y1]
    }
}
# The placer takes a fence as one box, so each channel part is a fence of its own, and a port cell goes to the part
# next to the macro pins that it drives or reads. A cell with no macro pin goes with its nearest macro pin, counted
# in cells, and among equally near ones with the cells that drive it, so that a read capture stays with the read data.
proc channel_of_cells {cells macro boxes} {
    set side {}
    foreach inst $cells {
        set votes [lrepeat [llength $boxes] 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $macro} continue
                set pin [$other getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set best 0
                set distance inf
                foreach box $boxes index [lsearch -all $boxes *] {
                    lassign $box x0 y0 x1
                    set d [expr {abs(($x0 + $x1) / 2 - $x)}]
                    if {$d < $distance} {
                        set distance $d
                        set best $index
                    }
                }
                lset votes $best [expr {[lindex $votes $best] + 1}]
            }
        }
        set most [tcl::mathfunc::max {*}$votes]
        if {$most > 0} {
            dict set side $inst [lsearch $votes $most]
        }
    }
    set member [dict create]
    foreach inst $cells {
        dict set member $inst 1
    }
    for {set pass 0} {$pass < 40 && [dict size $side] < [llength $cells]} {incr pass} {
        set found {}
        foreach inst $cells {
            if {[dict exists $side $inst]} continue
            set from_drivers [lrepeat [llength $boxes] 0]
            set from_others [lrepeat [llength $boxes] 0]
            set waiting 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                # clock, reset and scan enable reach every cell and tell nothing about place
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set driver [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
                    if {[dict exists $side $neighbour]} {
                        set index [dict get $side $neighbour]
                        if {$driver} {
                            lset from_drivers $index [expr {[lindex $from_drivers $index] + 1}]
                        } else {
                            lset from_others $index [expr {[lindex $from_others $index] + 1}]
                        }
                    } elseif {$driver && [dict exists $member $neighbour]} {
                        set waiting 1
                    }
                }
            }
            if {[tcl::mathfunc::max {*}$from_drivers] > 0} {
                dict set found $inst [lsearch $from_drivers [tcl::mathfunc::max {*}$from_drivers]]
            } elseif {(!$waiting || $pass >= 20) && [tcl::mathfunc::max {*}$from_others] > 0} {
                dict set found $inst [lsearch $from_others [tcl::mathfunc::max {*}$from_others]]
            }
        }
        set side [dict merge $side $found]
    }
    foreach inst $cells {
        if {![dict exists $side $inst]} {
            dict set side $inst 0
        }
    }
    return $side
}

dict for {bank boxes} $fences {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first "g_bank\[$bank\].u_port." [string map {\\ ""} [$inst getName]]] == 0} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        stage_error "bank $bank has no port cells"
    }
    set macro [dict get $macros $bank]
    set side [channel_of_cells $cells $macro $boxes]
    set macro_x [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
    foreach box $boxes index [lsearch -all $boxes *] {
        lassign $box x0
        set name "bank${bank}_[expr {$x0 < $macro_x ? "west" : "east"}]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        set members 0
        dict for {inst chosen} $side {
            if {$chosen == $index} {
                $group addInst $inst
                incr members
            }
        }
        puts "fence $name: $members cells"
    }
}

# the select fences start above the route cells of the banks' north faces, which place.tcl keeps free of cells
set select_y0 [expr {[pin_row_clear $block [to_dbu $bank_top]] / double($dbu)}]

# each bank's select stands in a fence of its own along the strip's foot above the bank, so that its chain to the
# next bank runs in the strip rather than across the macros, and the read word comes up the channels to it; in the
# channels, the placer had drawn the chain straight through the macros (run place-5 in runs/hub.rst)
dict for {entry inst} $macros {
    if {$entry eq "buffer"} continue
    set box [$inst getBBox]
    set name "select$entry"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [to_dbu $select_y0] [$box xMax] [to_dbu [expr {$select_y0 + $select_height}]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach cell [$block getInsts] {
        if {[string first "g_bank\[$entry\].u_select." [string map {\\ ""} [$cell getName]]] == 0} {
            $group addInst $cell
            incr members
        }
    }
    if {!$members} {
        stage_error "bank $entry has no select cells"
    }
    puts "fence $name: $members cells"
}

# The symbol queue's write registers stand in the band under the symbol buffer, beside its port-0 pins on the
# buffer's south face, and reach west to the symbol pins under the west hub column. Placed in the hub, their data
# ran round the buffer and crowded its top and west side (run place-6b in runs/hub.rst).
set buffer_box [[dict get $macros buffer] getBBox]
set band_x0 ""
foreach region [$block getRegions] {
    if {[$region getName] eq "bank6_east"} {
        set band_x0 [expr {[[lindex [$region getBoundaries] 0] xMax] + $site_dbu}]
    }
}
if {$band_x0 eq ""} {
    stage_error "no fence beside the west hub column"
}
set region [odb::dbRegion_create $block symq_write]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $band_x0 [to_dbu $core_y0] [$buffer_box xMax] [expr {[$buffer_box yMin] - $halo}]
set group [odb::dbGroup_create $region symq_write]
set members 0
set fenced {}
foreach cell [$block getInsts] {
    if {[regexp {^u_symq\.(pin_data|write_data|write_address|write_select)} [string map {\\ ""} [$cell getName]]]} {
        $group addInst $cell
        dict set fenced [$cell getName] 1
        incr members
    }
}
if {!$members} {
    stage_error "no symbol queue write registers found"
}
# The queue's logic cells that feed only the fence join it: the load-enable multiplexers of both registers and the
# write address's adder. Outside it, every bit's multiplexer stood above the band and its wires crossed the band's
# top twice, and the band's west end overflowed (grt-rc4).
set feeders 0
set added 1
while {$added} {
    set added 0
    foreach cell [$block getInsts] {
        set name [$cell getName]
        if {[dict exists $fenced $name] || ![string match u_symq.* $name]} continue
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set loads 0
        set outside 0
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                incr outside
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![dict exists $fenced [[$load getInst] getName]]} {
                    incr outside
                }
            }
        }
        if {$loads && !$outside} {
            $group addInst $cell
            dict set fenced $name 1
            incr feeders
            set added 1
        }
    }
}
puts "fence symq_write: $members cells and $feeders logic cells that feed only them"

# a soft blockage along the symbol buffer's north face keeps the hub's cells two route cells back from it, for the
# wires round the buffer's top and into its port-1 pins (run place-7b in runs/hub.rst)
set blockage [odb::dbBlockage_create $block [expr {[$buffer_box xMin] - $halo}] [$buffer_box yMax] \
    [expr {[$buffer_box xMax] + $halo}] [expr {[$buffer_box yMax] + [to_dbu 13.8]}]]
$blockage setSoft

source $flow_dir/pdn.tcl
global_connect

check_macros
check_supply
read_sdc_strict $sdc_file
check_constraints

lassign [utilization_report] lines figures
set handle [open $report_dir/floorplan.txt w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
write_db $build_dir/2_floorplan.odb

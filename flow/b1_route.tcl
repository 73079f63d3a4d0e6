source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/back_common.tcl
source $flow_dir/b1_wires.tcl

# B1's joins, routed in a scratch session on the DEF of flow/b1_eco.tcl. The router rips up any net near a marker,
# and neither FIXED wires nor dont_touch stop it (b1-4), so every other net's wires are turned into special wiring
# here, which it leaves alone. The session reads the DEF, since that conversion on the database crashes the router.
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $build_dir/b1_rewired.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done load

# nets held on an earlier session's stop on a pin without access point
set forced {}
set forced_list $report_dir/b1_forced.txt
if {![info exists ::env(ROUTE_RESTART)] || $::env(ROUTE_RESTART) == 0} {
    file delete -force $forced_list
} elseif {[file exists $forced_list]} {
    set handle [open $forced_list]
    foreach name [split [string trim [read $handle]] "\n"] {
        dict set forced $name 1
    }
    close $handle
}

set handle [open $report_dir/b1_links.txt]
set links {}
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name pins anchors
    dict set links $name [list $pins $anchors]
}
close $handle

# The listed pins of each net to be joined move to a net of their own, which the router routes, while the kept wires
# stay special on the net; each piece of those wires is given to the join as a block pin on one of its shapes. The
# router cannot tell that the two are one net, so it marks a short where the join meets the kept wires, and those
# markers are left out of the count.
set joins {}
set anchor_count 0
dict for {name link} $links {
    set join [odb::dbNet_create $block b1_join_[dict size $joins]]
    $join setSigType SIGNAL
    lassign $link pins anchors
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $join
    }
    foreach anchor $anchors {
        lassign $anchor layer x1 y1 x2 y2
        set bterm [odb::dbBTerm_create $join [$join getName]_[incr anchor_count]]
        $bterm setSigType SIGNAL
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
    dict set joins [$join getName] $name
}

# Held nets alone leave the joins little room in the hub, so the signal nets that come within release_margin of a
# join's pins or anchors stay routable, and the router may move them, provided that each of their vias from li1
# stands inside its pin; the router then keeps every via that it makes inside the pin too, so li1 stays as it is.
# Clock nets are held. On A0's first pass nothing is released, since the router chases A0's own markers there: it
# moved 476 of 669 released nets and left 285 markers on them and the joins, against 72 with every net held (b1-8).
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
set release_margin 4.0
set cell [expr {round(10.0 * $dbu)}]
set margin [expr {round($release_margin * $dbu)}]
set windows {}
proc add_window {x1 y1 x2 y2} {
    global windows cell margin
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    lassign $box bx1 by1 bx2 by2
    for {set i [expr {$bx1 / $cell}]} {$i <= $bx2 / $cell} {incr i} {
        for {set j [expr {$by1 / $cell}]} {$j <= $by2 / $cell} {incr j} {
            dict lappend windows "$i,$j" $box
        }
    }
}
dict for {join name} $joins {
    set join_net [$block findNet $join]
    foreach iterm [$join_net getITerms] {
        set box [$iterm getBBox]
        add_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach bterm [$join_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
proc near_join {shapes} {
    global windows cell
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
            for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
                if {![dict exists $windows "$i,$j"]} continue
                foreach box [dict get $windows "$i,$j"] {
                    lassign $box bx1 by1 bx2 by2
                    if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set held 0
set released {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $joins [$net getName]]} continue
    set wire [$net getWire]
    set elements {}
    if {$wire ne "NULL"} {
        set paths [wire_paths $wire]
        set elements [path_elements $paths]
    }
    if {!$first_pass && [$net getSigType] eq "SIGNAL" && [llength $elements] && ![dict exists $forced [$net getName]]} {
        set shapes {}
        foreach element $elements {
            lappend shapes {*}[lindex $element 1]
        }
        if {[near_join $shapes]} {
            set inside 1
            foreach element $elements {
                foreach iterm [$net getITerms] {
                    if {[via_past_pin $element $iterm]} {
                        set inside 0
                    }
                }
                if {!$inside} break
            }
            if {$inside} {
                dict set released [$net getName] $paths
                odb::dbWire_destroy $wire
                continue
            }
        }
    }
    hold_wire $net $elements
    $net setSpecial
    incr held
}
puts "b1: $held nets held as special wiring, [dict size $released] released, [dict size $joins] joins to route"
step_done hold

set_routing_layers -signal met1-$max_routing_layer -clock met3-$max_routing_layer
declare_obstruction_widths $sram_masters $joined_width
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
dict for {name paths} $released {
    add_paths [$block findNet $name] $paths
}
step_done global_route

# Every via from li1 stands inside its pin: the kit's li1 enclosure of mcon is zero, so one that stands past the pin
# would add li1 beside it. The shorts of a join to its own net last to the end, so the router never stops early, and
# its rounds are cut to those that the joins need.
set join_rounds 16
set route_log $report_dir/b1_drt.log
if {[catch {tee -file $route_log [list detailed_route -output_drc $report_dir/b1_drc.rpt -droute_end_iter $join_rounds \
        -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -verbose 1]} message]} {
    # a released net whose pin has no access point inside it is held in a new session
    set handle [open $route_log]
    set log [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] ||
        ![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {![dict exists $released [$net getName]]} {
        stage_error "the join's pin $pin has no access point inside it"
    }
    set handle [open $forced_list a]
    puts $handle [$net getName]
    close $handle
    puts "b1: [$net getName] is held, since its pin $pin has no access point inside it"
    exit 3
}
set violations [route_iteration_table $route_log $report_dir/b1_iterations.txt]
step_done detailed_route

# A marker that touches no wire of a join or of a released net lies between shapes that the router could not move, a
# pin or a kept wire against A0's wires; on A0's first pass those are A0's own markers, which are carried on.
set shapes {}
set routes {}
dict for {join name} $joins {
    set wire [[$block findNet $join] getWire]
    if {$wire eq "NULL"} {
        stage_error "the router left $name without wires"
    }
    set paths [wire_paths $wire]
    dict set routes $name [list $paths add]
    foreach element [path_elements $paths] {
        dict lappend shapes $join {*}[lindex $element 1]
    }
}
set moved 0
dict for {name old_paths} $released {
    set wire [[$block findNet $name] getWire]
    set paths [expr {$wire eq "NULL" ? {} : [wire_paths $wire]}]
    foreach element [path_elements $paths] {
        dict lappend shapes $name {*}[lindex $element 1]
    }
    if {$paths ne $old_paths} {
        dict set routes $name [list $paths replace]
        incr moved
    }
}
set marker_pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = }
append marker_pattern {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set handle [open $report_dir/b1_drc.rpt]
set markers [regexp -all -inline $marker_pattern [read $handle]]
close $handle
set added 0
set carried_on 0
set ignored 0
foreach {match type sources x1 y1 x2 y2 layer} $markers {
    set nets {}
    foreach {net_match net_name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $net_name
    }
    lassign $nets first second
    if {[string match "*Short" $type] && [llength $nets] == 2 &&
        (([dict exists $joins $first] && [dict get $joins $first] eq $second) ||
         ([dict exists $joins $second] && [dict get $joins $second] eq $first))} {
        incr ignored
        continue
    }
    set box [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]]
    set touched_join 0
    foreach net_name $nets {
        if {![dict exists $shapes $net_name]} continue
        foreach shape [dict get $shapes $net_name] {
            if {[boxes_touch $shape $box]} {
                set touched_join 1
                break
            }
        }
    }
    if {$touched_join} {
        puts "b1: $type at $x1 $y1 on $layer, $sources"
        incr added
    } else {
        incr carried_on
    }
}

set handle [open $report_dir/b1_routes.txt w]
dict for {name route} $routes {
    puts $handle [list $name {*}$route]
}
close $handle
puts "b1: [dict size $joins] nets joined and $moved released nets moved, $added violations on their wires,\
    $carried_on between fixed shapes, $ignored shorts of a join to its own net"
if {$added != 0 && !$first_pass} {
    stage_error "B1's routing ends with $added violations on the wires that it routes (reports/b1_drc.rpt)"
}
if {$carried_on != 0 && !$first_pass} {
    stage_error "B1's joins end with $carried_on violations between fixed shapes (reports/b1_drc.rpt)"
}
step_done write

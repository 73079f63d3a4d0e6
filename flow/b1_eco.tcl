source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/b1_wires.tcl

# Revision B1 on the A0 final database, in metal only: ties and spare cells are rewired as eco/b1.patch gives. No
# cell is added, moved or resized. The changed nets keep their A0 wires, less the branches to pins that leave them,
# and flow/b1_route.tcl routes only what joins the rest.
set a0_dir [expr {[info exists ::env(A0_DIR)] ? $::env(A0_DIR) : "build/sic"}]
read_views
read_db $a0_dir/final.odb
set_flow_options
set ::clock_tree_built 1
read_sdc_strict $sdc_file
apply_sram_antenna_areas
set block [ord::get_db_block]
step_done load

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stage_error "no net $name"
    }
    return $net
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stage_error "no instance $name"
    }
    return $inst
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# the nets whose pins change, the pins that leave and join each, and the spare cells taken
set touched {}
set left {}
set joined {}
set spares_used {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}
# spare cells and their tie nets are dont_touch, which also bars their rewiring
proc reconnect {iterm net} {
    global left joined
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        dict lappend left [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    dict lappend joined [$net getName] $iterm
    touch $net
}

# symmetric clamp: the tie that drives each clamp's bit 0 mux moves from LO to HI; placement renames the kit's tie
# cells, so each is found through the net at its mux
set lanes 4
for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set component 0} {$component < 2} {incr component} {
        set mux [find_inst [escaped "g_lane\[$lane\].u_lane.g_clamp\[$component\].u_bit0"]]
        set net [[$mux findITerm A1] getNet]
        set tie ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] &&
                [[$iterm getMTerm] getName] eq "LO"} {
                set tie [$iterm getInst]
            }
        }
        if {$tie eq "" || [llength [$net getITerms]] != 2} {
            stage_error "the bit 0 mux of lane $lane component $component is not fed by a tie of its own"
        }
        touch $net
        $tie setDoNotTouch 0
        $net setDoNotTouch 0
        dict lappend left [$net getName] [$tie findITerm LO]
        dict lappend joined [$net getName] [$tie findITerm HI]
        [$tie findITerm LO] disconnect
        [$tie findITerm HI] connect $net
        puts "b1: [$tie getName] drives [$mux getName]/A1 from HI"
    }
}

# The port at the root of a clock net, through buffers only; a spare flip-flop's leaf can lie behind a clock gate,
# and one there (cluster 60 on route-5's first pass) failed the sign-off's equivalence on its clock.
proc clock_source {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|buf)_\d+$} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# spare clusters whose flip-flops are clocked by clk ungated, with their unused cells by kind and their centres
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> index kind]} continue
    lassign [$inst getLocation] x y
    dict lappend clusters $index [list $kind $inst $x $y]
}
set clk_clusters {}
dict for {index cells} $clusters {
    set clock ""
    set xs 0
    set ys 0
    set pool {}
    foreach cell $cells {
        lassign $cell kind inst x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        if {$kind eq "sdfrtp"} {
            set clock [[$inst findITerm CLK] getNet]
        }
        if {$kind ne "tie"} {
            dict lappend pool $kind $inst
        }
    }
    set tie [find_inst spare_${index}_tie]
    if {[clock_source $clock] ne "clk"} continue
    dict set clk_clusters $index [list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}] $pool $tie]
}

puts "b1: [dict size $clk_clusters] of [dict size $clusters] spare clusters clocked by clk ungated"

# the unused cluster on clk nearest to a point, in database units
proc nearest_cluster {x y} {
    global clk_clusters
    set best ""
    set best_distance 0
    dict for {index cluster} $clk_clusters {
        lassign $cluster cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_error "no spare cluster on clk left"
    }
    set cluster [dict get $clk_clusters $best]
    dict unset clk_clusters $best
    return $cluster
}
proc centre {nets} {
    set xs 0
    set ys 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# one spare cell of a kind from a cluster, with each input on a net, the cluster's low or high tie, and its output
# on a new net or, for a flip-flop, on its own Q net, which keeps its scan load
proc take {cluster_name kind inputs {output ""}} {
    upvar $cluster_name cluster
    lassign $cluster cx cy pool tie
    set cells [expr {[dict exists $pool $kind] ? [dict get $pool $kind] : {}}]
    if {![llength $cells]} {
        stage_error "cluster at $cx $cy has no $kind left"
    }
    set inst [lindex $cells 0]
    dict set pool $kind [lrange $cells 1 end]
    lset cluster 2 $pool
    foreach {pin value} $inputs {
        switch -- $value {
            0 {set net [[$tie findITerm LO] getNet]}
            1 {set net [[$tie findITerm HI] getNet]}
            default {set net $value}
        }
        reconnect [$inst findITerm $pin] $net
    }
    if {$kind eq "sdfrtp"} {
        set net [[$inst findITerm Q] getNet]
        touch $net
    } else {
        set net [odb::dbNet_create [ord::get_db_block] b1_$output]
        $inst setDoNotTouch 0
        [$inst findITerm [expr {$kind in {mux2 buf} ? "X" : "Y"}]] connect $net
        touch $net
    }
    puts "b1: $output on [$inst getName]"
    dict set ::spares_used [$inst getName] $output
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
proc is_buffer {inst} {
    return [regexp {__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]
}

# core reset tree, from the root that resets u_ring.core_status through buffers only
set reset_root [[[find_inst [escaped "u_ring.core_status\[0\]_reg"]] findITerm RESET_B] getNet]
while 1 {
    set driver [net_driver $reset_root]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set reset_root [[[$driver getInst] findITerm A] getNet]
}
set reset_pins {}
set reset_nets 0
set queue [list $reset_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr reset_nets
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend reset_pins [list $net $x $y]
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
puts "b1: core reset tree from [$reset_root getName], $reset_nets nets and [llength $reset_pins] pins"

# Each B1 flip-flop takes the tree's net with a pin or driver nearest to its RESET_B. One net for all five would
# carry the lanes' wires back to the ring, far past the limits of its buffer.
proc nearest_reset {flop} {
    global reset_pins
    lassign [[$flop findITerm RESET_B] getAvgXY] found x y
    set best ""
    foreach pin $reset_pins {
        lassign $pin net px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "b1: [$flop getName] resets from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
    return $best
}

# each lane's clamp event, registered three cells after its saturation flags
set events {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix [escaped "g_lane\[$lane\].u_lane"]
    set flags {}
    for {set component 0} {$component < 2} {incr component} {
        lappend flags [find_net $prefix.[escaped "saturation_positive\[$component\]"]] \
            [find_net $prefix.[escaped "saturation_negative\[$component\]"]]
    }
    set cluster [nearest_cluster {*}[centre $flags]]
    set none0 [take cluster nor2 [list A [lindex $flags 0] B [lindex $flags 1]] lane${lane}_clamp_none_0]
    set none1 [take cluster nor2 [list A [lindex $flags 2] B [lindex $flags 3]] lane${lane}_clamp_none_1]
    set any [take cluster nand2 [list A $none0 B $none1] lane${lane}_clamp_any]
    set seen [take cluster mux2 [list A0 0 A1 $any S [find_net $prefix.subtract_valid]] lane${lane}_clamp_seen]
    set flop [lindex [dict get [lindex $cluster 2] sdfrtp] 0]
    lappend events [take cluster sdfrtp [list D $seen RESET_B [nearest_reset $flop]] lane${lane}_clamp_event]
}

# the sticky bit beside the snapshot register, which now loads it in place of its tie
set held [find_inst u_ring.core_clamp_held_reg]
set clear [find_net u_ring.clamp_clear]
set cluster [nearest_cluster {*}[$held getLocation]]
set none01 [take cluster nor2 [list A [lindex $events 0] B [lindex $events 1]] clamp_none_01]
set none23 [take cluster nor2 [list A [lindex $events 2] B [lindex $events 3]] clamp_none_23]
set any [take cluster nand2 [list A $none01 B $none23] clamp_any]
set spare_flop [lindex [dict get [lindex $cluster 2] sdfrtp] 0]
set status_net [[$spare_flop findITerm Q] getNet]
set kept [take cluster mux2 [list A0 $status_net A1 0 S $clear] clamp_kept]
set next [take cluster mux2 [list A0 $kept A1 1 S $any] clamp_next]
set status [take cluster sdfrtp [list D $next RESET_B [nearest_reset $spare_flop]] clamp_status]
# The tie reaches the register's D through the logic of its load enable: a mux2_1 in some mappings, a nor2 under
# an a21oi in others (6abf646's synthesis). The input pins within three cells of D whose net a conb_1 drives are
# the tie's; each loads the spare flip-flop's output instead.
set tie_pins {}
set tie_net ""
set frontier [list [$held findITerm D]]
for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach pin $frontier {
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
            lappend tie_pins $pin
            set tie_net $net
            continue
        }
        if {[string match "sky130_fd_sc_hd__*df*" [$master getName]]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
                lappend next_frontier $input
            }
        }
    }
    set frontier $next_frontier
}
if {[llength $tie_pins] > 1} {
    stage_error "the snapshot register of the clamp bit has [llength $tie_pins] tie inputs in its enable logic"
}
set tie_pin [lindex $tie_pins 0]
if {$tie_net eq ""} {
    stage_error "the snapshot register of the clamp bit is not fed from a tie"
}
# The tie is left unconnected, as in the B1 RTL, since the router stops on a net of one pin (DRT-0222). The
# frozen check counts it among cells_removed, though it stays in place.
reconnect $tie_pin $status
foreach iterm [$tie_net getITerms] {
    dict lappend left [$tie_net getName] $iterm
    $iterm disconnect
}
puts "b1: [$held getName] loads the clamp bit through [[$tie_pin getInst] getName]/[[$tie_pin getMTerm] getName]"
step_done rewire

# spare map of B1: A0's, with the function that B1 gives each cell it uses
set handle [open $a0_dir/reports/spare_map.txt]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set handle [open $report_dir/spare_map.txt w]
puts $handle "[lindex $lines 0] b1_function"
foreach line [lrange $lines 1 end] {
    set cell [lindex $line 5]
    puts $handle "$line [expr {[dict exists $spares_used $cell] ? [dict get $spares_used $cell] : "-"}]"
}
close $handle

# A net that only gains pins keeps its A0 wires, and a net that loses some is routed again, since the spare
# clusters' tie nets run past the very pins that B1 takes. Only a via from li1 that stands past its pin stays where
# it is, on the net of its pin, as li1 would change with it. What the router has to join is listed for
# flow/b1_route.tcl: the pins that join the net, the pins that no kept wire reaches, and for each piece of the kept
# wires its wire nearest to those pins, or a via pad where the piece has no wire. The router reaches a piece at that
# shape, not at one of its pins, because a second via on a pin can stand too close to the kept one.
set carried {}
set past 0
set pruned 0
dict for {name net} $touched {
    if {![dict exists $left $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set new_pins [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}]
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            lappend old_pins $iterm
        }
    }
    set elements [path_elements [wire_paths $wire]]
    set kept {}
    foreach element $elements {
        foreach iterm $old_pins {
            if {[via_past_pin $element $iterm]} {
                lappend kept $element
                break
            }
        }
    }
    foreach iterm [dict get $left $name] {
        set target [$iterm getNet]
        foreach element $elements {
            if {![via_past_pin $element $iterm]} continue
            if {$target ne "NULL"} {
                dict lappend carried [$target getName] $element
                continue
            }
            puts "b1: $name loses a via at [lrange [lindex $element 0 3 0] 1 2] whose li1 stands past\
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr past
        }
    }
    puts "b1: $name loses [llength [dict get $left $name]] pins and keeps [llength $kept] of\
        [llength $elements] wire elements"
    odb::dbWire_destroy $wire
    set paths {}
    foreach element $kept {
        lappend paths [lindex $element 0]
    }
    if {[llength $paths]} {
        add_paths $net $paths
    }
    incr pruned
}
if {$past} {
    stage_error "$past vias from li1 that stand past their pins would go"
}
dict for {name vias} $carried {
    set paths {}
    foreach via $vias {
        lappend paths [lindex $via 0]
    }
    add_paths [dict get $touched $name] $paths
    puts "b1: $name takes [llength $vias] pin vias along"
}

set anchor_layers {met1 met2 met3 met4}
set handle [open $report_dir/b1_links.txt w]
set linked 0
dict for {name net} $touched {
    if {![llength [$net getITerms]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        puts "b1: $name is left with no pins and removed"
        continue
    }
    set new_pins [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}]
    set elements {}
    if {[$net getWire] ne "NULL"} {
        set elements [path_elements [wire_paths [$net getWire]]]
    }
    # a pin that brought its via along counts as one of the net's own
    set fresh {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        set own [expr {$iterm ni $new_pins}]
        if {!$own && [dict exists $carried $name]} {
            foreach via [dict get $carried $name] {
                if {[element_touches_pins $via [list $iterm]]} {
                    set own 1
                }
            }
        }
        if {$own} {
            lappend old_pins $iterm
        } else {
            lappend fresh $iterm
        }
    }
    set new_pins $fresh

    set pieces {}
    set targets $new_pins
    foreach group [element_groups $elements $old_pins] {
        lassign $group group_elements group_pins
        if {![llength $group_pins]} {
            puts "b1: $name has [llength $group_elements] wire elements that reach none of its pins"
            continue
        }
        if {[llength $group_elements]} {
            lappend pieces $group
        } else {
            lappend targets {*}$group_pins
        }
    }
    if {[llength $targets] + [llength $pieces] < 2} continue
    set pins $targets
    if {![llength $targets]} {
        foreach piece $pieces {
            lappend targets {*}[lindex $piece 1]
        }
    }
    set xs 0
    set ys 0
    foreach iterm $targets {
        lassign [$iterm getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set cx [expr {$xs / [llength $targets]}]
    set cy [expr {$ys / [llength $targets]}]
    set anchors {}
    foreach piece $pieces {
        set best ""
        set candidates {}
        foreach element [lindex $piece 0] {
            if {[lindex $element 0 3 end 0] ni {v b}} {
                lappend candidates $element
            }
        }
        if {![llength $candidates]} {
            set candidates [lindex $piece 0]
        }
        foreach element $candidates {
            foreach shape [lindex $element 1] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ni $anchor_layers} continue
                set distance [expr {max($x1 - $cx, 0, $cx - $x2) + max($y1 - $cy, 0, $cy - $y2)}]
                set length [expr {max($x2 - $x1, $y2 - $y1)}]
                if {$best eq "" || $distance < $best_distance ||
                    ($distance == $best_distance && $length > $best_length)} {
                    set best $shape
                    set best_distance $distance
                    set best_length $length
                }
            }
        }
        if {$best eq ""} {
            stage_error "a piece of $name has no metal shape to join"
        }
        lappend anchors $best
    }
    set names {}
    foreach iterm $pins {
        lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    puts $handle [list $name $names $anchors]
    incr linked
}
close $handle
puts "b1: [dict size $touched] nets changed, $pruned pruned, $linked to be joined by the router"
write_db $build_dir/b1_rewired.odb
write_def $build_dir/b1_rewired.def
step_done write

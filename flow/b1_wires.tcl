# A wire as a list of paths, each {layer type rule items}, with items {p x y}, {e x y extension}, {v via} for a via
# of the technology, {b via} for one of the block and {r dx1 dy1 dx2 dy2}. The decoder cannot hand a patch's offsets
# to Tcl, so they come from the wire's raw data.
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $patches
}

proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    set patches ""
    while 1 {
        set op [$decoder next]
        switch $op {
            0 {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path [list [[$decoder getLayer] getName] [$decoder getWireType] "" {}]
            }
            4 {
                lset path 3 [concat [lindex $path 3] [list [concat p [$decoder getPoint]]]]
            }
            5 {
                lset path 3 [concat [lindex $path 3] [list [concat e [$decoder getPoint_ext]]]]
            }
            6 {
                lset path 3 [concat [lindex $path 3] [list [list b [[$decoder getVia] getName]]]]
            }
            7 {
                lset path 3 [concat [lindex $path 3] [list [list v [[$decoder getTechVia] getName]]]]
            }
            8 {
                if {$patches eq ""} {
                    set patches [wire_patches $wire]
                }
                lset path 3 [concat [lindex $path 3] [list [concat r [lindex $patches 0]]]]
                set patches [lrange $patches 1 end]
            }
            11 {
                lset path 2 [[[$decoder getRule] getNonDefaultRule] getName]
            }
            9 - 10 {}
            12 break
            default {
                error "[[$wire getNet] getName]: wire opcode $op is not handled"
            }
        }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

proc via_named {kind name} {
    if {$kind eq "v"} {
        return [[ord::get_db_tech] findVia $name]
    }
    return [[ord::get_db_block] findVia $name]
}

proc via_boxes {kind name} {
    global via_box_cache
    if {![info exists via_box_cache($kind,$name)]} {
        set boxes {}
        foreach box [[via_named $kind $name] getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set via_box_cache($kind,$name) $boxes
    }
    return $via_box_cache($kind,$name)
}

proc path_width {layer rule} {
    if {$rule eq ""} {
        return [$layer getWidth]
    }
    return [[[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $layer] getWidth]
}

# Paths split into elements, one segment, via or patch each: {path shapes}, where the path draws the element alone
# and each shape is {layer x1 y1 x2 y2}.
proc path_elements {paths} {
    set tech [ord::get_db_tech]
    set elements {}
    foreach path $paths {
        lassign $path layer_name type rule items
        set layer [$tech findLayer $layer_name]
        set half [expr {[path_width $layer $rule] / 2}]
        set last ""
        foreach item $items {
            set kind [lindex $item 0]
            if {$kind in {p e}} {
                if {$last ne ""} {
                    lassign $last lx ly lext
                    lassign $item kind x y ext
                    if {$kind eq "p"} {
                        set ext $half
                    }
                    if {$lext eq ""} {
                        set lext $half
                    }
                    if {$lx == $x} {
                        set box [list [expr {$x - $half}] [expr {min($ly - $lext, $y - $ext)}] \
                            [expr {$x + $half}] [expr {max($ly + $lext, $y + $ext)}]]
                    } else {
                        set box [list [expr {min($lx - $lext, $x - $ext)}] [expr {$y - $half}] \
                            [expr {max($lx + $lext, $x + $ext)}] [expr {$y + $half}]]
                    }
                    lappend elements [list [list [$layer getName] $type $rule [list $start $item]] \
                        [list [concat [$layer getName] $box]]]
                }
                set start $item
                set last [lrange $item 1 3]
                if {$kind eq "p"} {
                    set last [lrange $item 1 2]
                }
                continue
            }
            lassign $last x y
            if {$kind in {v b}} {
                set via [via_named $kind [lindex $item 1]]
                set shapes {}
                foreach box [via_boxes $kind [lindex $item 1]] {
                    lassign $box box_layer bx1 by1 bx2 by2
                    lappend shapes [list $box_layer [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] \
                        [expr {$y + $by2}]]
                }
                lappend elements [list [list [$layer getName] $type $rule [list [list p $x $y] $item]] $shapes]
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
                set half [expr {[path_width $layer $rule] / 2}]
                set start [list p $x $y]
                set last [list $x $y]
            } else {
                lassign $item kind x1 y1 x2 y2
                lappend elements [list [list [$layer getName] $type $rule [list $start $item]] \
                    [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                        [expr {$y + $y2}]]]]
            }
        }
    }
    return $elements
}

# paths drawn onto a net, after any wire that it has
proc add_paths {net paths} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach path $paths {
        lassign $path layer_name type rule items
        set layer [$tech findLayer $layer_name]
        if {$rule ne ""} {
            $encoder newPath $layer $type [[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $layer]
        } else {
            $encoder newPath $layer $type
        }
        foreach item $items {
            switch [lindex $item 0] {
                p {
                    $encoder addPoint [lindex $item 1] [lindex $item 2]
                }
                e {
                    $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
                }
                v {
                    $encoder addTechVia [$tech findVia [lindex $item 1]]
                }
                b {
                    $encoder addVia [[ord::get_db_block] findVia [lindex $item 1]]
                }
                r {
                    $encoder addRect {*}[lrange $item 1 4]
                }
            }
        }
    }
    $encoder end
}

# a net's wire, or the given elements of it, as its special wiring, which the router keeps as it stands
proc hold_wire {net {elements ""}} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$elements eq "" && $wire ne "NULL"} {
        set elements [path_elements [wire_paths $wire]]
    }
    if {[llength $elements]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach element $elements {
            lassign $element path shapes
            set item [lindex $path 3 end]
            if {[lindex $item 0] in {v b}} {
                lassign [lindex $path 3 0] kind x y
                odb::dbSBox_create $swire [via_named {*}$item] $x $y NONE
            } else {
                lassign [lindex $shapes 0] layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc boxes_touch {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# the boxes of a pin, as {layer x1 y1 x2 y2}
proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc find_root {name node} {
    upvar $name parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Groups of elements that touch one another, joined also through the pins that they reach. Returns
# {elements pins} for each group, where pins are the given ones that the group reaches; a pin that no element
# reaches is a group of its own.
proc element_groups {elements pins} {
    set count [llength $elements]
    set nodes [expr {$count + [llength $pins]}]
    for {set node 0} {$node < $nodes} {incr node} {
        set parent($node) $node
    }
    set shapes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend shapes [lindex $elements $i 1]
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined 0
            foreach a [lindex $shapes $i] {
                foreach b [lindex $shapes $j] {
                    if {[boxes_touch $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set parent([find_root parent $i]) [find_root parent $j]
            }
        }
        for {set k 0} {$k < [llength $pins]} {incr k} {
            foreach a [lindex $shapes $i] {
                foreach b [pin_boxes [lindex $pins $k]] {
                    if {[boxes_touch $a $b]} {
                        set parent([find_root parent $i]) [find_root parent [expr {$count + $k}]]
                    }
                }
            }
        }
    }
    set groups {}
    for {set node 0} {$node < $nodes} {incr node} {
        set root [find_root parent $node]
        if {![dict exists $groups $root]} {
            dict set groups $root {{} {}}
        }
        set group [dict get $groups $root]
        if {$node < $count} {
            lset group 0 [concat [lindex $group 0] [list [lindex $elements $node]]]
        } else {
            lset group 1 [concat [lindex $group 1] [list [lindex $pins [expr {$node - $count}]]]]
        }
        dict set groups $root $group
    }
    return [dict values $groups]
}

proc element_touches_pins {element pins} {
    foreach a [lindex $element 1] {
        foreach pin $pins {
            foreach b [pin_boxes $pin] {
                if {[boxes_touch $a $b]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# whether the pins' li1 covers a box {li1 x1 y1 x2 y2}, cell by cell of the grid that their edges make in it
proc li1_covered {box pins} {
    lassign $box layer x1 y1 x2 y2
    set rects {}
    foreach pin $pins {
        foreach shape [pin_boxes $pin] {
            if {[lindex $shape 0] eq "li1"} {
                lappend rects [lrange $shape 1 4]
            }
        }
    }
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach rect $rects {
        lassign $rect rx1 ry1 rx2 ry2
        foreach x [list $rx1 $rx2] {
            if {$x > $x1 && $x < $x2} {
                lappend xs $x
            }
        }
        foreach y [list $ry1 $ry2] {
            if {$y > $y1 && $y < $y2} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect rx1 ry1 rx2 ry2
                if {$x > $rx1 && $x < $rx2 && $y > $ry1 && $y < $ry2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# whether an element is a via whose li1 reaches a pin and stands past it
proc via_past_pin {element iterm} {
    set li1 {}
    foreach shape [lindex $element 1] {
        if {[lindex $shape 0] eq "li1"} {
            lappend li1 $shape
        }
    }
    if {![llength $li1] || ![element_touches_pins $element [list $iterm]]} {
        return 0
    }
    foreach shape $li1 {
        if {![li1_covered $shape [list $iterm]]} {
            return 1
        }
    }
    return 0
}

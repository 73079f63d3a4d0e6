source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_stage 2_floorplan
set_flow_options
read_sdc_strict $sdc_file
check_constraints

# Each unit starts in its own zone, so that global placement keeps it together and puts the lanes and the
# estimator in the hub beside the spine's ends; left to itself, the placer split each lane across the strip and took
# the scheduler to the west end. A zone is a stretch, by fractions of the width, of one box of a floorplan region.
# A fenced cell (a bank's port and select cells) starts anywhere inside its fence, and the placer keeps it there:
# with the fences lifted during global placement and the port cells started at the channel mouths, legalization
# packed them into the top of each channel, whose nets then overflowed across the macros (run place-5, in
# runs/hub.rst).
set block [ord::get_db_block]
set regions [floorplan_regions]
set zones {}
foreach {pattern zone} $unit_zones {
    lassign $zone region index from to
    if {$region eq "bank"} {
        lappend zones $pattern {}
        continue
    }
    lassign [lindex [dict get $regions $region] $index] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    lappend zones $pattern [list [expr {round($x0 + $from * $width)}] $y0 [expr {round($x0 + $to * $width)}] $y1]
}
expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern box} $zones {
        if {![string match $pattern $name]} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set fbox [lindex [[$group getRegion] getBoundaries] 0]
            set box [list [$fbox xMin] [$fbox yMin] [$fbox xMax] [$fbox yMax]]
        } elseif {$box eq {}} {
            stage_error "[$inst getName] has a fence zone but no fence"
        }
        lassign $box x0 y0 x1 y1
        $inst setLocation [expr {$x0 + int(rand() * ($x1 - $x0))}] [expr {$y0 + int(rand() * ($y1 - $y0))}]
        $inst setPlacementStatus PLACED
        incr seeded
        break
    }
}
puts "seeded $seeded cells in [expr {[llength $zones] / 2}] zones"

# global placement, timing driven at the real clocks once the seeded cells have spread
global_placement -skip_initial_place -timing_driven -timing_driven_net_reweight_overflow $timing_reweight_overflow \
    -density $place_density -overflow $place_overflow

write_db $build_dir/3_gplace.odb

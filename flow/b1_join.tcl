source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/b1_wires.tcl

# the joins of flow/b1_route.tcl drawn onto the rewired database
read_views
read_db $build_dir/b1_rewired.odb
set_flow_options
apply_sram_antenna_areas
set block [ord::get_db_block]
step_done load

# A join's via that repeats one of the net's kept vias is left out. Every new via from li1 must stand inside a pin
# of its net.
set handle [open $report_dir/b1_routes.txt]
set routes [split [string trim [read $handle]] "\n"]
close $handle
set outside 0
set added 0
set moved 0
foreach line $routes {
    lassign $line name paths how
    set net [$block findNet $name]
    if {$how eq "replace"} {
        odb::dbWire_destroy [$net getWire]
        incr moved
    }
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach element [path_elements [wire_paths $wire]] {
            set path [lindex $element 0]
            if {[lindex $path 3 end 0] in {v b}} {
                dict set vias [list [lindex $path 3 end 1] {*}[lrange [lindex $path 3 0] 1 2]] 1
            }
        }
    }
    foreach path $paths {
        foreach item [lindex $path 3] {
            if {[lindex $item 0] eq "b" && [$block findVia [lindex $item 1]] eq "NULL"} {
                stage_error "$name's join takes a via [lindex $item 1] that the database lacks"
            }
        }
    }
    set new_paths {}
    foreach element [path_elements $paths] {
        lassign $element path shapes
        set item [lindex $path 3 end]
        if {[lindex $item 0] in {v b}} {
            set key [list [lindex $item 1] {*}[lrange [lindex $path 3 0] 1 2]]
            if {[dict exists $vias $key]} continue
            foreach shape $shapes {
                if {[lindex $shape 0] eq "li1" && ![li1_covered $shape [$net getITerms]]} {
                    puts "b1: $name has a via at [lrange [lindex $path 3 0] 1 2] whose li1 stands past its pins"
                    incr outside
                }
            }
        }
        lappend new_paths $path
        incr added
    }
    add_paths $net $new_paths
}
puts "b1: [expr {[llength $routes] - $moved}] nets joined and $moved moved, with $added wire elements and $outside vias\
    from li1 past their pins"
if {$outside != 0} {
    stage_error "$outside of B1's vias from li1 stand past their pins"
}
step_done join

# no diode can be added, so an antenna violation fails the stage
set antennas [check_antennas -report_file $report_dir/b1_antenna.rpt]
write_db $build_dir/final.odb
write_def $build_dir/final.def
set first_pass [expr {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""}]
if {$first_pass} {
    set handle [open $report_dir/b1_first_pass.txt w]
    puts $handle "first pass: B1's joins are routed and A0's $antennas antenna violations are carried on"
    close $handle
    puts "FIRST PASS: $antennas antenna violations carried forward"
} elseif {$antennas != 0} {
    stage_error "B1 ends with $antennas antenna violations"
}
step_done write

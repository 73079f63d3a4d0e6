# A stage stops on a constraint that matches nothing: every object query in the SDC must find something.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            # a list of patterns must match in every pattern
            set flags [lrange $args 0 end-1]
            set patterns [lindex $args end]
            if {[llength $patterns] > 1 && "-of_objects" ni $flags && ![string match _* [lindex $patterns 0]]} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$flags $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        stage_error "$file: $message"
    }
}

# check_setup must be silent: no unconstrained endpoint, unclocked register, loop or clock conflict
proc check_constraints {} {
    sta::with_output_to_variable found { check_setup -verbose }
    set found [string trim $found]
    if {$found ne ""} {
        puts $found
        stage_error "check_setup is not clean"
    }
}

# macros inside the core, on the manufacturing grid, legally turned and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set failures 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr failures
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
            puts "macro $name leaves the core"
            incr failures
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr failures
        }
        set orient [$inst getOrient]
        if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
            puts "macro $name is turned, which its LEF does not allow"
            incr failures
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macros $name and $other overlap"
                incr failures
            }
        }
        lappend boxes $name $box
    }
    if {$failures} {
        stage_error "$failures macro faults"
    }
}

# every supply pin on its net and every supply shape connected
proc check_supply {} {
    global power_net ground_net
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr loose
            }
        }
    }
    if {$loose} {
        stage_error "$loose supply pins are not connected"
    }
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net} message]} {
            stage_error "supply net $net: $message"
        }
    }
}

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/wire_rc.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_views {} {
    global tech_lef cell_lefs sram_lefs slow_lib fast_lib sram_libs flow_corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    set flow_corners {ss_100C_1v60 ff_n40C_1v95}
    define_corners {*}$flow_corners
    read_liberty -corner ss_100C_1v60 $slow_lib
    read_liberty -corner ff_n40C_1v95 $fast_lib
    # the macros have a typical view only, loaded at both corners
    foreach lib $sram_libs {
        read_liberty -corner ss_100C_1v60 $lib
        read_liberty -corner ff_n40C_1v95 $lib
    }
}

proc read_stage {name} {
    global build_dir
    read_views
    read_db $build_dir/$name.odb
}

proc set_flow_options {} {
    global dont_use max_routing_layer
    set_dont_use $dont_use
    set_flow_rc
    set_routing_layers -signal met1-$max_routing_layer -clock met3-$max_routing_layer
}

# The tech LEF's layer values gave about a third of the extracted wire capacitance, because they leave out the
# coupling to neighbouring wires (route-6e: 0.078 fF/um on met2 at placement against 0.24 to 0.29 fF/um extracted on
# nets over 100 um), so the estimates use the values fitted to an extracted layout in flow/wire_rc.tcl.
proc set_flow_rc {} {
    global flow_corners wire_rc layer_rc via_layers
    foreach corner $flow_corners {
        foreach kind {signal clock} {
            lassign [dict get $wire_rc $corner $kind] resistance capacitance
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance $capacitance
        }
        dict for {layer values} [dict get $layer_rc $corner] {
            if {$layer eq "vias"} {
                foreach via $via_layers {
                    set_layer_rc -corner $corner -via $via -resistance $values
                }
            } else {
                lassign $values resistance capacitance
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
            }
        }
    }
}

source $flow_dir/checks.tcl

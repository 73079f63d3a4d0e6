set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_views {} {
    global tech_lef cell_lefs sram_lefs slow_lib fast_lib sram_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    define_corners ss_100C_1v60 ff_n40C_1v95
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
    global dont_use signal_wire_layer clock_wire_layer max_routing_layer
    set_dont_use $dont_use
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal met1-$max_routing_layer -clock met3-$max_routing_layer
}

source $flow_dir/checks.tcl

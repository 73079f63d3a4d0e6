source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/back_common.tcl

set view_dir $build_dir/views
set spef_dir $build_dir/spef
file mkdir $view_dir $spef_dir

source $flow_dir/corner.tcl

# a session for each corner (extraction, then the timing model) and each mode (its constraints); with several
# corners loaded, a fast view would take the slow clock-to-output
if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(VIEW_MODE)]} {
    read_stage final
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog $view_dir/$design_top.v
    write_verilog -include_pwr_gnd $view_dir/${design_top}_power.v
    step_done abstract
    set failed {}
    set sessions {}
    foreach corner [dict keys $view_corners] {
        lappend sessions VIEW_CORNER=$corner
    }
    foreach mode $view_modes {
        lappend sessions VIEW_MODE=$mode
    }
    foreach session $sessions {
        set log $report_dir/views_[lindex [split $session =] 1].log
        if {[catch {exec env $session openroad -exit -no_init [file normalize [info script]] > $log 2>@1}]} {
            lappend failed $session
            puts "view session $session failed, see $log"
        }
        step_done $session
    }
    if {[llength $failed]} {
        stage_error "view sessions failed: $failed"
    }
    exit 0
}

# a corner: parasitics by the kit's extraction rules, then the Liberty model of the operating mode
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_corner $corner $build_dir/final.odb
    set rules $rc_rules_dir/rules.openrcx.sky130A.[lindex [dict get $view_corners $corner] 1].calibre
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
    step_done extract

    # the board's drivers stay out of the model, which would count them into every arc
    rename set_driving_cell board_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename board_set_driving_cell set_driving_cell
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
    report_checks -path_delay min_max -group_path_count 3 > $report_dir/views_$corner.rpt
    step_done liberty
    exit 0
}

# a mode: its constraints as read on the final layout at the slow corner
set mode $::env(VIEW_MODE)
read_corner ss_100C_1v60 $build_dir/final.odb
set spef $spef_dir/ss_100C_1v60.spef
if {![file exists $spef]} {
    stage_error "no parasitics at $spef"
}
read_spef -corner ss_100C_1v60 $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] sic_$mode.sdc]
write_sdc $view_dir/${design_top}_$mode.sdc
step_done sdc

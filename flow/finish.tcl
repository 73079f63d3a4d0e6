source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

read_stage 5_eco
set_flow_options
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set block [ord::get_db_block]
step_done load

# filler in every free site; these cells have no shapes but their rails, so the routed wires stay clean
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply
step_done fill

# extraction is left to sign-off and the views, and would drop the router's patches from this database
write_db $build_dir/final.odb
write_def $build_dir/final.def
step_done write

# timing of the final layout comes from the views, on extracted parasitics
lassign [utilization_report] lines figures
set handle [open $report_dir/final.txt w]
foreach line [concat [list "cells [llength [$block getInsts]]"] $lines] {
    puts $line
    puts $handle $line
}
close $handle

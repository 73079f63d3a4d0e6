source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

read_stage 3_place
set_flow_options
read_sdc_strict $sdc_file
check_constraints

# capacity kept back for the grid's vias, pin access and detailed routing
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_iterations 60 -skip_large_fanout_nets $skip_fanout \
    -congestion_report_file $report_dir/groute_congestion.rpt
write_guides $build_dir/4_groute.guides
write_db $build_dir/4_groute.odb

check_macros
check_supply
check_constraints
estimate_parasitics -global_routing
report_stage groute
set overflow [route_report $report_dir/groute_congestion.rpt $build_dir/4_groute.guides]
if {$overflow > 0} {
    stage_error "global route leaves $overflow overflowed gcell edges"
}

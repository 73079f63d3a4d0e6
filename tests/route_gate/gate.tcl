# One decision of the route gate (flow/route_gate.tcl) on a database of the build folder: GATE_STAGE names it,
# GATE_VIOLATIONS is the router's count handed to the gate and GATE_FIRST_PASS 1 makes the decision a first pass's.
# Run by tests/route_gate/run.sh.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl
source $flow_dir/route_gate.tcl

open_route_stage $::env(GATE_STAGE)
route_gate gate_test $::env(GATE_VIOLATIONS) $::env(GATE_FIRST_PASS) "the test's database" "first pass: the test"
puts "GATE PASSED"

# The gate at the end of a stage that routes in detail (flow/droute_end.tcl, flow/eco.tcl): the router's violation
# count, given, and the antenna violations that check_antennas finds on the block's wires, written to
# reports/<stem>_antenna.rpt. A first pass (make ROUTE_ITERATIONS=N) carries both on, and the first_pass_note is
# written to reports/<stem>_first_pass.txt for the sign-off's routing check. A full route fails the stage on any
# violation of either kind, after the block is written to <stem>_failed.odb. tests/route_gate/run.sh sees the gate
# fail on a routed database with antenna violations and pass on one without.
proc route_gate {stem violations first_pass what first_pass_note} {
    global build_dir report_dir
    set antennas [check_antennas -report_file $report_dir/${stem}_antenna.rpt]
    if {$first_pass} {
        set handle [open $report_dir/${stem}_first_pass.txt w]
        puts $handle "$first_pass_note with $violations violations, $antennas antenna violations"
        close $handle
        puts "FIRST PASS: $violations routing violations and $antennas antenna violations carried forward"
    } elseif {$violations != 0 || $antennas != 0} {
        write_db $build_dir/${stem}_failed.odb
        stage_error "$what ends with $violations violations and $antennas antenna violations"
    }
    puts "route gate: $violations violations, $antennas antenna violations"
    return $antennas
}

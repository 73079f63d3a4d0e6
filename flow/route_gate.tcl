# A first pass (ROUTE_ITERATIONS) carries its router and antenna violations on and writes them to
# reports/<stem>_first_pass.txt; a full route fails the stage on any of either kind. tests/route_gate/run.sh sees
# the gate fail on a routed database with antenna violations.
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

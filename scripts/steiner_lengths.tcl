# Steiner length of every net of a database (DATABASE) at placement estimates, one "net length_um" line each, for
# scripts/fit_rc.py. A wire of 1 fF/um makes each net's estimated wire capacitance its length.
source [file join [file dirname [info script]] .. flow common.tcl]
read_views
read_db $::env(DATABASE)
set_wire_rc -signal -resistance 0.0 -capacitance 0.001
set_wire_rc -clock -resistance 0.0 -capacitance 0.001
estimate_parasitics -placement

set scene [sta::find_scene ss_100C_1v60]
set handle [open $::env(STEINER_FILE) w]
foreach net [get_nets -hierarchical *] {
    puts $handle [format "%s %.3f" [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}
close $handle

source [file join [file dirname [info script]] common.tcl]

read_stage 3_place
read_sdc_strict $sdc_file
check_constraints
puts "$sdc_file: every name matched, check_setup clean"

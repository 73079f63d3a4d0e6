source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# The SRAM views are typical only, so the constraints derate their check arcs by 10%. Every hold value of these
# views is negative, so the early factor below one is the stricter one. This holds each timed input pin of every
# macro to that: with the check derates, setup and hold slack must both be lower than without them.
set stage [expr {[info exists ::env(DERATE_STAGE)] ? $::env(DERATE_STAGE) : "final"}]
read_stage $stage
read_sdc $sdc_file
set_flow_rc
estimate_parasitics -placement

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match clk* [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
}

proc slacks {pins} {
    set result {}
    foreach pin $pins {
        lappend result [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $result
}
set derated [slacks $pins]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */sky130_sram_*]
set plain [slacks $pins]

# pins without a check (clocks, constant ties) have infinite slack both ways and are left out
set counted {setup 0 hold 0}
set looser {}
set margins {setup {} hold {}}
foreach pin $pins with $derated without $plain {
    foreach kind {setup hold} index {0 1} {
        set strict [lindex $with $index]
        set loose [lindex $without $index]
        if {![string is double -strict $strict] || abs($strict) > 1e6} continue
        dict incr counted $kind
        dict lappend margins $kind [expr {$loose - $strict}]
        if {$strict >= $loose} {
            lappend looser "[get_full_name $pin] $kind [format %.4f $strict] against [format %.4f $loose] ns"
        }
    }
}

set failed 0
foreach kind {setup hold} {
    set values [lsort -real [dict get $margins $kind]]
    if {![llength $values]} {
        puts "sram derate: no $kind check found at [llength $macros] macros"
        set failed 1
        continue
    }
    puts [format "sram derate: %s at %d pins of %d macros, stricter by %.4f to %.4f ns" $kind [dict get $counted $kind] \
        [llength $macros] [lindex $values 0] [lindex $values end]]
}
foreach line $looser {
    puts "sram derate: not stricter, $line"
    set failed 1
}
puts [expr {$failed ? "sram derate: FAIL" : "sram derate: every check of the macros is stricter with its derate"}]
exit $failed

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_back.tcl
source $flow_dir/report.tcl
source $flow_dir/back_common.tcl

read_stage 3_gplace
set_flow_options
read_sdc_strict $sdc_file
check_constraints
set placed [instance_names]

# a buffer at every port; the placer's port buffering skips inputs under case analysis, so the test controls
# get theirs by name
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    insert_buffer -net [get_nets $port] -buffer_cell $port_buffer -buffer_name ${port}_buffer
}

# electrical repair, ties next to their loads
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 1]
estimate_parasitics -placement
repair_design

# scan_en and test_mode are constants in func, which repair skips, so their buffer trees are built with the case
# analysis lifted for one more repair round
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
# setup repair at the slow corner, before legalization
estimate_parasitics -placement
repair_timing -setup -verbose
# the repairs' buffers go where their nets want them and join the fences that they then stand in (flow/new_cells.tcl)
relocate_new_buffers $placed

# A macro output pin carries the view's capacitance limit (27.56 fF on the symbol buffer's dout1), which about
# 100 um of wire reaches: on rc-8's final layout dout1[12] saw 38.64 fF at tt. So every output whose loads are not
# beside the pin drives them through a buffer at the pin, placed after the relocation so that it stays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [[$load getInst] getLocation] x y
            set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$far <= $macro_output_reach * $dbu} continue
        set name [string map {\\ {} [ _ ] _ / _ . _} [$inst getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]
        # just outside the pin's face, where the move off the macros leaves it: placed on the pin, buffers of the
        # banks' east faces went to the band under the banks (trial P1)
        set box [$inst getBBox]
        set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
        set faces [list [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $pin_y] \
            [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $offset}] $pin_y] \
            [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $offset}]] \
            [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $offset}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $faces] 1]
        set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $macro_output_buffer \
            -location [lmap value $nearest {expr {$value / double($dbu)}}] -buffer_name ${name}_buffer
        incr macro_buffers
    }
}
puts "$macro_buffers macro outputs buffered at their pins"
pull_off_obstacles $placed
join_fences_by_location $placed
block_pin_rows
# the taps in the rows kept empty serve no cell there, and would stand in the hard blockages
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] &&
            [$box yMax] > [$area yMin]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "$removed taps removed from the blocked rows"
lift_stranded_cells

# cells that global placement leaves over a macro have a long way to a row
# conb_1 takes no placement padding here: with padding set, legalization crashed in its fence pass (signal 11 in
# the padding check), and a second, padded pass without the fences failed to place the channels' cells. A tie's
# neighbours that would break npc.2 are mirrored at the end of the route stage instead (mirror_beside_ties).
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring

# Setup is repaired again on the legal placement, at the tree stage's tighter data slew. The relocation and the
# legalizer move the first repair's buffers and leave their nets long, so rc-7 read -3.120 ns here after that repair
# had found no violation, on the scheduler's read_valid to the end banks' ports through buffers of up to 2.6 ns each.
estimate_parasitics -placement
set legal [instance_names]
set_max_transition $repair_slew_limit [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
settle $legal

global_connect
check_placement -verbose
check_macros
check_supply
check_constraints

estimate_parasitics -placement
report_stage place
write_db $build_dir/3_place.odb
layout_dump $report_dir/3_place.boxes

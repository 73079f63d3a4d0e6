# One turned bank in a small block, with buffers in a channel beside one long face driving or taking its met4 data
# pins, routed by the detailed router. Run from the project root:
#   FACE=west MACRO_X=70.25 MACRO_Y=5.59 OUT=build/pin_access/west openroad -no_init -exit -threads 2 \
#       runs/pin_access/pin_access.tcl
# With JOINED_WIDTH=3.0 the bank's obstructions take part in the spacing rules at that width, as in the flow's
# pass at the faces (flow/droute_faces.tcl).
source flow/settings.tcl
set face $::env(FACE)
set out $::env(OUT)
file mkdir $out

# netlist: port-0 inputs on the west face, port-1 outputs on the east face
set handle [open $out/block.v w]
if {$face eq "west"} {
    set pins {}
    foreach {bus width} {din0 32 addr0 9 wmask0 4} {
        for {set i 0} {$i < $width} {incr i} {
            lappend pins $bus $i
        }
    }
    puts $handle "module block(input \[[expr {[llength $pins] / 2 - 1}]:0\] in);"
    set index 0
    foreach {bus i} $pins {
        puts $handle "  wire n$index;"
        puts $handle "  sky130_fd_sc_hd__buf_2 b$index (.A(in\[$index\]), .X(n$index));"
        dict lappend buses $bus n$index
        incr index
    }
} else {
    puts $handle "module block(output \[31:0\] out);"
    for {set i 0} {$i < 32} {incr i} {
        puts $handle "  wire n$i;"
        puts $handle "  sky130_fd_sc_hd__buf_2 b$i (.A(n$i), .X(out\[$i\]));"
        dict lappend buses dout1 n$i
    }
}
set connections {}
dict for {bus nets} $buses {
    lappend connections ".$bus\({ [join [lreverse $nets] {, }] }\)"
}
puts $handle "  $bank_master bank ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_dir/lib/${bank_master}_TT_1p8V_25C.lib
read_verilog $out/block.v
link_design block
initialize_floorplan -die_area {0 0 560 720} -core_area {5.52 5.44 554.48 714.56} -site $site
make_tracks

# the bank at the given corner, the cells beside the face under test
set block [ord::get_db_block]
set macro [$block findInst bank]
$macro setOrient $bank_orient
$macro setLocation [expr {round($::env(MACRO_X) * 1000)}] [expr {round($::env(MACRO_Y) * 1000)}]
$macro setPlacementStatus FIRM
set macro_x0 $::env(MACRO_X)
set macro_x1 [expr {$macro_x0 + [[$macro getMaster] getHeight] / 1000.0}]
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
if {$face eq "west"} {
    set_io_pin_constraint -direction INPUT -region left:*
    create_blockage -region [list [expr {$macro_x0 - $macro_halo}] 5.44 554.48 714.56]
} else {
    set_io_pin_constraint -direction OUTPUT -region right:*
    create_blockage -region [list 5.52 5.44 [expr {$macro_x1 + $macro_halo}] 714.56]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
global_placement -density 0.5
detailed_placement

set_routing_layers -signal met1-$max_routing_layer
global_route
if {[info exists ::env(JOINED_WIDTH)]} {
    source flow/obstruction_widths.tcl
    puts "obstructions declared: [declare_obstruction_widths [list $bank_master] $::env(JOINED_WIDTH)]"
}
detailed_route -output_drc $out/drc.rpt -droute_end_iter 10 -verbose 1

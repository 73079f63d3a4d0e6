# legalization of new cells
# reach of a second legalization, in um, when the default one fails
set settle_displacement {1000 700}

# macro outputs: one whose loads stand farther than this from its pin, in um, drives them through a buffer there
set macro_output_reach 25.0
set macro_output_buffer sky130_fd_sc_hd__buf_4

# clock tree
set cts_input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "3_scan"}]
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
# taps stand fixed at the channel mouths, two clocks' side by side, so they start at the size that the slew repair
# would give them: a tap sized up in place overlapped its neighbour (DPL-0033, rc-2)
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# delay buffers by the number of pins that they drive
set clock_delay_buffers {
    2 sky130_fd_sc_hd__clkbuf_2 6 sky130_fd_sc_hd__clkbuf_4 12 sky130_fd_sc_hd__clkbuf_8 any sky130_fd_sc_hd__clkbuf_16
}
# Clock pins under one clock gate, beyond which the gate is cloned. Copies of 200 to 212 pins came within the clock
# slew limit in 13 of 16 cases, where four copies of the estimator's gate, of 423 pins each, left two at 0.28 and
# 0.39 ns (clone-1 and clone-2 in runs/hub.rst).
set gate_sink_limit 230
# longest reach of one trunk net from its driver, in um
set trunk_reach 500.0
# taps sit this far into the strip above a channel mouth, in um
set tap_offset 8.0
set cluster_size 30
set cluster_diameter 80
# repeater spacing on the tree builder's long branches, in um
set tree_buffer_distance 200
set balance_tolerance 0.060
# first guess of one delay buffer at the slow corner, in ns
set clock_delay_unit 0.150
set balance_rounds 8
# slew at every pin of the tree at the slow corner; the slow corner's clock slews run about 1.5 times the
# typical's, so this keeps register clock pins under the signoff bar of 150 ps at the typical corner
set clock_slew_limit 0.220

# timing repair after the tree
# Data slew for the electrical repair, in ns, under the SDC's 1.5 ns. It was 0.75 ns while the estimates took the
# LEF's wire values, to hold the long reset and enable nets under a nanosecond a stage. On the fitted values that
# limit made the clock-tree stage add 2,313 buffers (563 before) and the route stage's global route overflowed
# 14,346 edges in the channels (rc-2d), so it keeps a 20% margin to the SDC and leaves the rest to the timing repair.
set repair_slew_limit 1.200
set setup_margin 0.050
set hold_margin 0.100
set repair_max_buffer_percent 10

# clock tree check at every corner: skew within 5% of the period and insertion delay within a third of it
set clock_skew_limit {clk 0.610 ring_clk 2.500}
set clock_latency_limit {clk 4.069 ring_clk 16.667}

# routing
set route_input 4_shift
# The route stage keeps back less than the placement's global route. After the tree the channels' mouths need more
# vertical tracks than that reserve leaves: with it (met1 0.35, met2 0.15, met3 0.1, met4 0.1) the stage's first
# global route overflowed 715 edges, nearly all in the channels' upper parts and spilling over the banks, while met4
# was 22% used; with the reserve lowered on met2 and met4 alone, 169 edges, most of them on met3; with this one, none
# (runs route-1, groute-8a and groute-8b in runs/hub.rst). On the turned banks' floorplan met3 keeps nothing back:
# with 0.05 the lane products' horizontal nets in the hub overflowed 64 tracks, 34 after antenna repair (route-5),
# and with none, 0 (groute-10a)
set route_layer_adjustment {met1 0.25 met2 0.05 met3 0.0 met4 0.0}
# rip-up rounds of the global router once its first pass leaves overflow, as in flow/groute.tcl
set route_congestion_iterations 60
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set route_end_iteration 64
# Detailed routing runs in passes, each a make stage with its own database, so that a stopped run resumes from its
# last pass. A later pass keeps the wires, and its router starts its round schedule again: rounds 0 to 2 then touch
# little (74,631 to 74,614 violations on route-5's first pass), and from round 3 it weighs the markers again.
# The last pass runs well into the router's schedule, whose later rounds raise the costs that the congested channel
# mouths need: restarted on route-6d's wires, it cleared them only from round 12 (142 to 17 by round 16, none at 42).
set route_pass_rounds {10 16 32}
# The SRAMs' obstructions stop 0.62 um inside their pin faces, in teeth 1.04 um wide between the pins, joined behind
# to one obstruction across the macro. The router's search takes each tooth at its own width and its check the
# joined shape, wider than 3 um, whose spacing is wider (met4: 0.4 um against 0.3 um), so every routing-layer
# obstruction of the SRAMs is given this width from the route stage on (route-6: 239 face markers after three
# passes; with the width, none after one round).
set joined_width 3.0
# detailed route is stopped once its violation count has not improved for this many iterations
set route_patience 12
# Global route must be clean and setup within this of met before detailed routing starts: 5% of the period, the
# bar that placement is held to, with the ECO on the routed layout for the rest. At -0.300 ns rc-5 stopped on one
# endpoint, scan_in[6] to a spare flip-flop's scan input in func (-0.341 ns, TNS -0.359 ns on three).
set route_overflow_limit 0
set route_setup_gate -0.610

# finish
# decap cells after routing can break spacing to the wires, so only plain fill is placed
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# hand-off views
set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set view_corners [list \
    ss_100C_1v60 [list $slow_lib max] \
    tt_025C_1v80 [list $typical_lib nom] \
    ff_n40C_1v95 [list $fast_lib min]]
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set view_modes {func shift capture}

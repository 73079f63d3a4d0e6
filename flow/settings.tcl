# design
set design_top sic_top
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sic"}]
set threads 8
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sic_func.sdc"}]

# kit
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir $pdk/sky130_fd_sc_hd
set sram_dir $pdk/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $bank_master $buffer_master]
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $sram_dir/lef/$master.lef
    # run-time copy without the 0.04 ns limit on address and mask pins
    lappend sram_libs $build_dir/lib/${master}_TT_1p8V_25C.lib
}
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# delay cells are kept for hold repair, which frees them
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# synthesis
set kept_modules {sic_bankport* sic_bankselect* sic_lane* sic_estim* sic_sched* sic_symq* sic_replica* sic_readout* sic_ring* sic_spine* sic_intake*}
# registers with an RTL twin (the same next state), each kept apart from its twin through synthesis: a module
# pattern, then its registers, twins side by side
set twin_registers {
    sic_estim* {phase_step}
    sic_readout* {zero_line overrun_event}
    sic_replica* {replica}
    sic_sched* {ahead_chip offset_chip pass_chip hazard_chip stage_parity readout_end_extended ro_chip
        readout_rejected ro_reject readout_starting ro_start slot_stored head_stored stage_address read_address
        stage_bank read_bank stage_beat ro_read_valid stage_pass out_issue stage_valid read_valid}
    sic_spine* {intake_second intake_bus_valid}
    sic_symq* {read_select issued_valid}
}
set clock_period_ps 12207
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 10
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set pass_buffer {sky130_fd_sc_hd__buf_4 A X}
# scan flip-flops come from the map file
set synth_dont_use [concat $dont_use {sky130_fd_sc_hd__*df*_* sky130_fd_sc_hd__dl*_* sky130_fd_sc_hd__sdlclkp_*}]

# floorplan
set site unithd
set core_margin 5.52
set band_height 20.0
# wide enough for the vertical nets of two banks' port logic on met2 and met4. At 65 um (about 190 tracks) the
# build on the fitted wire values carried 180 to 250 nets across a cut 60 um below the banks' tops in the busiest
# channels, against 110 to 180 in route-6's route stage, and its own global route overflowed 3,747 edges at the
# channels' tops and over the banks beside them (rc-3); 85 um gives about 250 tracks
set channel_width 85.0
# width of each hub column beside the symbol buffer, in um
set hub_column 200.0
set aspect_ratio 5.0
# least strip height that the outline must leave, in um
set strip_height 150.0
set gcell_pitch 6.9
set gcell_offset 0.8
set macro_order {0 2 4 6 buffer 1 3 5 7}
set bank_orient R270
# A turned bank's data pins on met4 reach 1.06 um in from its long faces, where its obstructions begin 0.62 um in, and
# the router can reach them across the face only from a met4 track that lies just inside it. Each bank's west face
# therefore stands this far west of a met4 track; with the faces where the row put them (0 and 0.46 um), a test
# block's router left 49 and 42 violations at the two faces, and with this offset 2 and 2 (runs/hub.rst).
set bank_track_inset 0.13
set buffer_orient R0
set macro_halo 1.38
# height of each bank select's fence along the strip's foot above its bank, in um: the two chains of a half run
# through it, and at 16.32 um their nets spilled over the tops of the banks (run place-6)
set select_height 40.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_hor_layer met3
set pin_ver_layer met2
set power_net VPWR
set ground_net VGND

# placement
set place_density 0.60
# starting zones for global placement: region, box of the region, and the stretch of its width
set unit_zones {
    g_lane\\\[0\\\].*        {hub 1 0.00 1.00}
    g_lane\\\[2\\\].*        {hub 2 0.00 1.00}
    g_lane\\\[1\\\].*        {hub 0 0.00 0.22}
    g_lane\\\[3\\\].*        {hub 0 0.78 1.00}
    u_spine.*              {hub 0 0.40 0.60}
    u_symq.*               {hub 0 0.30 0.70}
    u_estim.*              {hub 0 0.22 0.78}
    u_intake.*             {strip 0 0.95 1.00}
    u_replica.*            {strip 0 0.85 0.95}
    u_sched.*              {hub 0 0.35 0.65}
    u_readout.*            {strip 1 0.00 0.12}
    u_ring.*               {strip 1 0.12 0.20}
    g_bank\\\[*\\\].u_port.* {bank}
    g_bank\\\[*\\\].u_select.* {bank}
}
# the timing-driven passes, at these overflows in percent
set timing_reweight_overflow {30 15}
set port_buffer sky130_fd_sc_hd__buf_4
set place_overflow 0.1
set legalize_displacement {1000 300}
set max_routing_layer met4

# global route
# before the clock tree the clock nets are single nets of thousands of pins, which the tree replaces
set skip_fanout 500
# capacity kept back for pin access and detailed routing; with 0.45 on met1 and 0.35 on met2 the channels' met2 was
# full while met4 was a quarter used (groute-5c and groute-6d in runs/hub.rst)
set layer_adjustment {met1 0.35 met2 0.15 met3 0.1 met4 0.1}

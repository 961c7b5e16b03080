set top pinega_hec
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set dont_use_cells {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set thread_count 8

# Every kit file that a stage reads goes through this, so that its log names
# the file (scripts/check_kit.py reads those lines).
proc kit_file {kind path} {
    puts "KIT $kind [file normalize $path]"
    return $path
}

# synthesis
set clock_period_ps 8695
set lane_module hec_lane

# scan
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# floorplan
# The die follows from the utilization and the aspect ratio, unless die_size
# gives it as {width height}.
set target_utilization 0.52
set aspect_ratio 1.5
set die_size {}
set core_margin 17.5
# halo beside the macros of a row, and on their band side
set macro_halo 40.0
set macro_halo_band 40.0
# The centre macro of a row sits at the core's centre, unless this dict gives
# the gap west of it in um, by row (north, south).
set macro_gap_west {}
set channel_limit 60.0
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.60
# sites of padding on each side of a cell in global placement
set place_padding 1
set timing_driven 1
set port_buffer sg13g2_buf_2
set core_chains 7
set sync_first_stage *stage1*
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set tie_fanout 8
set tie_strip 20.0
set tie_reach 60.0

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_step 300.0
set sram_branch_fixed 0.15
set sram_branch_per_um 0.0004
set sram_clock_tolerance 0.08
set sram_clock_tries 6
set sram_clock_offsets {
    *u_buffer* A_CLK 1.0
    *u_buffer* B_CLK 1.0
    *u_stats*  A_CLK 1.0
    *u_stats*  B_CLK 1.0
    *u_walker* A_CLK 0.3
}
set setup_margin 0.1
set hold_margin 0.05
set max_buffer_percent 10

# global route
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_margin 30
set grt_setup_margin 0.0

# detailed route
set route_iterations 64
set antenna_rounds 3
set route_setup_margin 0.0

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views
set view_cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# derivative
# A derivative's configuration, which FLOW_CONFIG names, sets its own figures
# after these, under the same names.
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
    source $::env(FLOW_CONFIG)
}

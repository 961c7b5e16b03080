# pinega_hec_compact: the coder in the second chip's slot of 1,980 x 990 um,
# on the updated kit. flow/settings.tcl sources this after its own figures
# when FLOW_CONFIG names it; every figure set here replaces the released one.
# doc/floorplan.rst (the compact derivative) derives each of them.

# kit: the updated copy that make kit-update writes, from synthesis on. Its
# Liberty, LEF and GDS lack the withdrawn cells, and its layer RC and
# extraction rules carry the raised capacitance of Metal1 to Metal5.
set platform_dir [file normalize [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit_update"}]]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# the withdrawn cells are named too, so that no step can take one from
# another library
set dont_use_cells {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_buf_1 sg13g2_inv_1
}

# floorplan: the slot's die, long side east-west, with the released margins
set die_size {1980.0 990.0}
set target_utilization 0.69
set macro_halo 40.0
set macro_halo_band 20.0
set macro_gap_west {south 60.0}
set channel_limit 60.0

# placement
set place_density 0.70
set place_padding 1

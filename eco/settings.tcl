# kit release
set withdrawn_cells {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1
}
# Delay cells go to a plain buffer of the same drive. Their delay is then
# rebuilt by hold repair from kept buffers, not by a kept delay cell, since
# the release keeps none.
set replacement {
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_dlygate4sd2_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_buf_2
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
}

# folders
set frozen_dir [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/flow"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit_update"}]
set eco_report_dir $eco_dir/reports
file mkdir $eco_report_dir

# corners, as sign-off times them
set eco_corners {slow typ fast}
set corner_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_sram {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_cap {slow 1.12 typ 1.0 fast 0.88}

# repair
set eco_setup_margin 0.0
set eco_hold_margin 0.05
set eco_max_buffer_percent 2
# percent below the slew limits that electrical repair aims at; the new nets
# are only estimated until they are routed
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set eco_thread_count 8

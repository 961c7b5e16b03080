source flow/settings.tcl
source flow/common.tcl
set_thread_count 4

set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]

# Only this corner is loaded. With several corners the model of the fast one
# takes the slow corner's clock-to-output and hides hold.
read_db $::env(VIEW_DB)
read_liberty $::env(VIEW_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach master $::env(VIEW_MACROS) {
    read_liberty $::env(VIEW_SRAM_DIR)/lib/${master}_$sram_corner.lib
}
read_spef $views/${name}_$corner.spef

# The ports' driving cell would be counted into every arc of the timing
# model, so the command is made a no-op while the function mode is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_timing_model -library_name ${name}_$corner -cell_name $top $views/${name}_$corner.lib

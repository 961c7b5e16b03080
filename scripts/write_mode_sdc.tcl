source flow/settings.tcl
source flow/common.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# Every corner is loaded, so each port delay takes the register that
# lies nearest the mean clock arrival at every corner as its reference pin.
set corners $::env(VIEW_CORNERS)
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_db $::env(VIEW_DB)
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(VIEW_LIB_DIR)/sg13g2_stdcell_$corner.lib
    foreach master $::env(VIEW_MACROS) {
        read_liberty -corner $corner $::env(VIEW_SRAM_DIR)/lib/${master}_[dict get $sram_corners $corner].lib
    }
    read_spef -corner $corner $views/${name}_$corner.spef
}

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views/${name}_$mode.sdc

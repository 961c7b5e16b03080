source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

read_db $eco_dir/4_final.odb
set kit [eco_kit updated]
eco_read_libraries $kit
set ::clock_tree_built 1
read_constraints constraints/func.sdc
eco_read_parasitics $eco_dir/4_final.odb $kit 4_final
eco_timing_report 4_final

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        incr placed
    }
}
utl::teeFileAppendBegin $eco_report_dir/4_final_timing.rpt
report_design_area
puts "placed cells $placed"
utl::teeFileEnd

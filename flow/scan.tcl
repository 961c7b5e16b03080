source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_lef [kit_file lef $tech_lef]
read_lef [kit_file lef $cell_lef]
foreach master $macro_masters {
    read_lef [kit_file macro_lef $sram_dir/lef/$master.lef]
}
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $top

# abc buffers
remove_buffers

# scan flops
set_dont_use $dont_use_cells
scan_replace

set block [ord::get_db_block]
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $plain_flops} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    utl::error FLW 10 "[llength $left] flops were not replaced, first [lindex $left 0]"
}

# one tie for each load
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

report_design_area
write_db $build_dir/2_scan.odb

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

# The ECO's database holds the updated kit's views alone. The frozen
# database still carried the withdrawn masters, so the finished layout goes
# through DEF into a database built from the kit copy.
set kit [eco_kit updated]
read_lef [kit_file lef [dict get $kit tech_lef]]
read_lef [kit_file lef [dict get $kit cell_lef]]
foreach master $macro_masters {
    read_lef [kit_file macro_lef $sram_dir/lef/$master.lef]
}
read_def $eco_dir/4_fill.def

# DEF carries the rows but not the core area, which the floorplan set.
set filled [odb::dbDatabase_create]
odb::read_db $filled $eco_dir/4_fill.odb
[ord::get_db_block] setCoreArea [[[$filled getChip] getBlock] getCoreArea]

# The installed kit, on which the frozen design's closure runs, still has
# the withdrawn masters, and its layout keeps them.
dict for {cell count} [withdrawn_count] {
    if {$count > 0 && [[ord::get_db] findMaster $cell] eq "NULL"} {
        utl::error FLW 920 "$count instances of $cell in the finished layout"
    }
}
write_db $eco_dir/4_final.odb
write_def $eco_dir/4_final.def
write_verilog -remove_cells $fill_cells $eco_dir/4_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/4_final_supplies.v

source flow/settings.tcl
source flow/common.tcl
set_thread_count 4

set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${name}_supply.v

# One nominal extraction serves every corner. Its SPEF is read back in
# sessions of their own, because the timer takes in-session results only in
# part.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/nominal.spef

# The bloated obstructions end at the bounding box of the block's shapes,
# which leaves a strip along the north edge open on every layer. An
# obstruction over the whole die on each routing layer closes it. The
# database itself is not written.
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
write_abstract_lef -bloat_occupied_layers $views/$name.lef

source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/5_place.odb

# the trial global route of the placement, as the placement stage reports it
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# the dump fills the heat map, which is empty until it is drawn
gui::dump_heatmap Routing [file rootname $::env(IMAGE)].csv
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
save_image -width 1200 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}] \
    $::env(IMAGE)

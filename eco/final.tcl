source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

read_db $eco_dir/3_route.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $eco_dir/4_fill.odb
write_def $eco_dir/4_fill.def

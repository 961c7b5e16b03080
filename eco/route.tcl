source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

read_db $eco_dir/2_repair.odb

proc route_wires {} {
    global eco_report_dir eco_dir route_iterations
    detailed_route -output_drc $eco_report_dir/route_drc.rpt -output_maze $eco_dir/route_maze.log \
        -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
}

route_wires

# Rerouted nets can break the antenna rule again, and each round reruns the
# router, so the rounds are counted.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_wires
}
check_placement -verbose
check_antennas -report_file $eco_report_dir/route_antennas.rpt

write_db $eco_dir/3_route.odb

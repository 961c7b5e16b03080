source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/6_cts.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [kit_file layer_rc $platform_dir/setRC.tcl]
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.rpt

# timing on global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $grt_setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/grt_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/grt_hold_fast.rpt
report_tns -digits 3 > $report_dir/grt_summary.rpt
report_wns -digits 3 >> $report_dir/grt_summary.rpt
report_worst_slack -max -digits 3 >> $report_dir/grt_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
utl::teeFileAppendBegin $report_dir/grt_summary.rpt
report_design_area
utl::teeFileEnd

write_db $build_dir/7_grt.odb

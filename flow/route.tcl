source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/7_grt.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [kit_file layer_rc $platform_dir/setRC.tcl]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc route_wires {} {
    global report_dir build_dir route_iterations
    detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
        -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
}

# pins and places of every signal net
proc net_connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# detailed route
route_wires
write_db $build_dir/8_route_first.odb

# repair on extracted parasitics
# The estimates before routing leave some SRAM outputs over their load limit
# and some hold paths short. The routed design is therefore repaired once
# more, and only the nets whose pins changed or moved are routed again.
extract_apart $build_dir/8_route_first.odb $build_dir/8_route_first.spef $report_dir/route_extract.log
read_corners $build_dir/8_route_first.spef {slow fast}
utl::teeFileBegin $report_dir/route_before_repair.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
utl::teeFileEnd
set before [net_connections]
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
set after [net_connections]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
utl::info FLW 80 "$rerouted nets changed by the repair are routed again"
global_route -end_incremental
route_wires

# Each round of antenna repair reruns the router, so the rounds are counted.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_wires
}
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $build_dir/8_route.odb

# reports
extract_apart $build_dir/8_route.odb $build_dir/8_route.spef $report_dir/route_extract.log
read_corners $build_dir/8_route.spef {slow fast}
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/route_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/route_hold_fast.rpt
utl::teeFileBegin $report_dir/route_summary.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
utl::teeFileEnd

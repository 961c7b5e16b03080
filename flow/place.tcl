source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/4_pdn.odb
read_libraries {slow fast}
read_constraints constraints/func.sdc
source [kit_file layer_rc $platform_dir/setRC.tcl]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# scan outputs are tied low in the rtl until their chains are stitched
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# scan_en and test_mode stay free until the repair, so that they get port
# buffers and fanout trees like any other input
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
set placement_options [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# scan chains
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc place_buffer {name master net_in net_out x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm X] connect $net_out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set flops {}
set second_stage {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
        continue
    }
    lappend flops $inst
    if {[string match $sync_first_stage [$inst getName]]} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set second_stage [$inst getName] [$load getInst]
            }
        }
    }
}
set enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_loads] != 1} {
    utl::error FLW 53 "scan_en should drive only its port buffer"
}
set scan_enable [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]

# a synchronizer's two stages shift as one unit, so no chain ends on a first stage
set followers {}
dict for {first second} $second_stage {
    dict set followers [$second getName] 1
}
set domains {clk {} reg_clk {}}
foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        utl::error FLW 50 "[$inst getName] is clocked from '$source'"
    }
    set unit [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        lappend unit [dict get $second_stage [$inst getName]]
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $unit]
}

# serpentine through vertical strips, west to east
proc chain_order {units strips} {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr {double([$core dx]) / $strips}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y members
        set strip [expr {min($strips - 1, int(($x - [$core xMin]) / $width))}]
        set rank [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $rank $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend ordered $entry
    }
    set flat {}
    foreach entry [lsort -integer -index 0 $ordered] {
        lappend flat {*}[lindex $entry 2]
    }
    return $flat
}

set core_order [chain_order [dict get $domains clk] [expr {$core_chains * 4}]]
set register_order [chain_order [dict get $domains reg_clk] 2]

# Chains of equal length. A cut that would fall between the two stages of a
# synchronizer takes the next single flop in front of the pair instead.
set chains {}
set count [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
    set end [expr {$start + $length - 1}]
    set last [lindex $core_order $end]
    if {[dict exists $second_stage [$last getName]]} {
        for {set next [expr {$end + 2}]} {$next < $count} {incr next} {
            set candidate [lindex $core_order $next]
            if {![dict exists $second_stage [$candidate getName]] && ![dict exists $followers [$candidate getName]]} {
                break
            }
        }
        if {$next >= $count} {
            utl::error FLW 51 "chain $chain would end on [$last getName]"
        }
        set core_order [linsert [lreplace $core_order $next $next] $end $candidate]
    }
    lappend chains [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}
lappend chains $register_order

set buffer_master [[ord::get_db] findMaster $port_buffer]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set into [odb::dbNet_create $block scan_in_${index}_buffered]
    lassign [$first getLocation] x y
    place_buffer scan_in_${index}_buffer $buffer_master [$scan_in getNet] $into $x $y
    set previous $into
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net $inst]
    }
    set out [odb::dbNet_create $block scan_out_${index}_buffered]
    $scan_out connect $out
    lassign [$last getLocation] x y
    place_buffer scan_out_${index}_buffer $buffer_master $previous $out $x $y
    utl::info FLW 52 "chain $index: [llength $chain] flops, [$first getName] to [$last getName]"
    incr index
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design

# shared tie cells
# This follows the repair, because the resizer keeps the drivers that it has
# seen and crashes on a tie removed under it. Loads are walked in a serpentine
# through narrow strips and cut into groups of at most the fanout limit. A
# group also closes where the next load lies beyond the tie reach, and its
# first tie moves to the middle of the group.
proc share_ties {cell} {
    global tie_fanout tie_strip tie_reach
    lassign $cell master pin
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set strip [dbu $tie_strip]
    set reach [dbu $tie_reach]
    set keyed {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        lappend ties $inst
        set output [$inst findITerm $pin]
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} {
                continue
            }
            lassign [$load getAvgXY] found x y
            if {!$found} {
                lassign [[$load getInst] getLocation] x y
            }
            set column [expr {($x - [$core xMin]) / $strip}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $y $load]
        }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set groups {}
    set group {}
    foreach entry $loads {
        lassign $entry column rank x y load
        if {[llength $group]} {
            lassign [lindex $group 0] first_x first_y
            if {[llength $group] >= $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $reach} {
                lappend groups $group
                set group {}
            }
        }
        lappend group [list $x $y $load]
    }
    if {[llength $group]} {
        lappend groups $group
    }

    foreach group $groups {
        set net [[lindex $group 0 2] getNet]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y load
            incr sum_x $x
            incr sum_y $y
            if {[$load getNet] ne $net} {
                $load disconnect
                $load connect $net
            }
        }
        set tie [[$net getFirstOutput] getInst]
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }

    set removed 0
    foreach tie $ties {
        set net [[$tie findITerm $pin] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
    }
    utl::info FLW 54 "$master: [llength $loads] loads on [expr {[llength $ties] - $removed}] ties, $removed removed"
}

share_ties $tie_high
share_ties $tie_low

detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_placement -verbose

# every cell on the grid now
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

# placed timing
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report_dir/place_check_setup.rpt
if {[file size $report_dir/place_check_setup.rpt] > 0} {
    utl::error FLW 60 "check_setup found unconstrained or unclocked logic, see $report_dir/place_check_setup.rpt"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/place_hold.rpt
report_tns -digits 3 > $report_dir/place_summary.rpt
report_wns -digits 3 >> $report_dir/place_summary.rpt
report_worst_slack -max -digits 3 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
utl::teeFileAppendBegin $report_dir/place_summary.rpt
report_design_area
utl::teeFileEnd
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
set summary [open $report_dir/place_summary.rpt a]
puts $summary "placed cells $placed"
close $summary

write_db $build_dir/5_place.odb

# congestion look on a trial global route, which is not kept
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeFileBegin $report_dir/place_congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd

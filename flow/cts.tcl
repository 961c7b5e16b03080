source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/5_place.odb
read_libraries {slow fast}
read_constraints constraints/func.sdc
source [kit_file layer_rc $platform_dir/setRC.tcl]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The SRAM clock pins leave the clock net while the tree is built, and are
# hung on it afterwards at points that clock them early.
set sram_clocks {}
foreach inst [macro_instances] {
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

# register tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# The tree builder limits the leaves to the cluster size but lets the first
# buffer of a small tree drive up to 16 branches. Those loads are split by
# place into groups under a new buffer each, which keeps every clock net
# within the fanout limit of the kit.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] <= $limit} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set placed {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend placed [list $x $y $iterm]
        }
        set placed [lsort -integer -index 0 $placed]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name [$net getName]_split_$group
            set inst [odb::dbInst_create $block $master ${name}_buffer]
            set out [odb::dbNet_create $block $name]
            $out setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $out
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $inst setPlacementStatus PLACED
            incr added
        }
    }
    utl::info FLW 71 "$added buffers added to keep clock nets within a fanout of $limit"
}

split_clock_fanout $cts_cluster_size
detailed_placement

# The constraints are read again once, so that the port delays follow the
# tree. A second read would replace delays that have a reference pin, which
# the timer can't do, and the macro pins hung on below are no sinks of the
# mean arrival anyway.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# ungated nets of a clock, each with its driver's place
proc tree_taps {net} {
    global cts_cluster_size
    set block [ord::get_db_block]
    set taps {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set arrival 0.0
        } else {
            lassign [[$driver getInst] getLocation] x y
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $cts_cluster_size} {
            lappend taps [list $net $x $y $arrival]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $taps
}

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# registers that launch into one port of a macro
proc port_launchers {inst port} {
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match ${port}_* $pin] && [$iterm isInputSignal] && ![string match *_CLK $pin]
                && ![string match *BIST* $pin] && ![string match *DLY* $pin] && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins $name/$pin]
        }
    }
    set clocks {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            lappend clocks [get_full_name $clock_pin]
        }
    }
    return $clocks
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

# A branch is a chain of buffers from the tap to the pin, one for each step
# of distance and at least one, laid on the straight line between them.
proc build_branch {tap iterm name} {
    global sram_clock_buffer sram_clock_step
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    lassign $tap net from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($distance / double([dbu $sram_clock_step]))))}]
    set buffers {}
    for {set index 1} {$index <= $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_buffer_$index]
        set out [odb::dbNet_create $block ${name}_$index]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        set fraction [expr {double($index) / $count}]
        $inst setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {round($from_y + $fraction * ($to_y - $from_y))}]
        $inst setPlacementStatus PLACED
        lappend buffers $inst
        set net $out
    }
    $iterm connect $net
    return $buffers
}

proc remove_branch {buffers iterm} {
    $iterm disconnect
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}

# sram clock branches
# Each pin gets the tap whose estimated arrival comes nearest its target,
# the launching registers' mean less the pin's offset. The estimate is the
# tap's arrival plus a fixed part and a part by distance, and the fixed part
# is corrected by the measured miss before the next try.
set taps [tree_taps [[$block findBTerm clk] getNet]]
set branch_report [open $report_dir/cts_sram_clocks.rpt w]
puts $branch_report [format "%-44s %8s %8s %8s %8s %6s" pin launch target arrival offset tries]
set index 0
foreach iterm $sram_clocks {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set offset ""
    foreach {pattern name value} $sram_clock_offsets {
        if {[string match $pattern [$inst getName]] && $name eq $pin} {
            set offset $value
        }
    }
    if {$offset eq ""} {
        utl::error FLW 70 "no clock offset for [$inst getName]/$pin"
    }
    set launch [mean [lmap clock_pin [port_launchers $inst [string index $pin 0]] {clock_arrival $clock_pin}]]
    set target [expr {$launch - $offset}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set fixed $sram_branch_fixed
    set tried {}
    set kept ""
    for {set try 1} {$try <= $sram_clock_tries} {incr try} {
        set best ""
        foreach tap $taps {
            lassign $tap net x y arrival
            if {[lsearch -exact $tried $net] >= 0} {
                continue
            }
            set distance [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
            set miss [expr {abs($arrival + $fixed + $sram_branch_per_um * $distance - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $tap
                set best_miss $miss
                set estimate [expr {$arrival + $fixed + $sram_branch_per_um * $distance}]
            }
        }
        lappend tried [lindex $best 0]
        set buffers [build_branch $best $iterm sram_clock_$index]
        estimate_parasitics -placement
        set arrival [clock_arrival [$inst getName]/$pin]
        if {$kept eq "" || abs($arrival - $target) < abs([lindex $kept 1] - $target)} {
            set kept [list $best $arrival]
        }
        remove_branch $buffers $iterm
        if {abs($arrival - $target) <= $sram_clock_tolerance} {
            break
        }
        set fixed [expr {$fixed + $arrival - $estimate}]
    }
    build_branch [lindex $kept 0] $iterm sram_clock_$index
    estimate_parasitics -placement
    set arrival [clock_arrival [$inst getName]/$pin]
    puts $branch_report [format "%-44s %8.3f %8.3f %8.3f %8.3f %6d" [$inst getName]/$pin $launch $target \
        $arrival [expr {$launch - $arrival}] [llength $tried]]
    incr index
}
close $branch_report
detailed_placement

# timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/cts_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/cts_hold_fast.rpt
report_tns -digits 3 > $report_dir/cts_summary.rpt
report_wns -digits 3 >> $report_dir/cts_summary.rpt
report_worst_slack -max -digits 3 >> $report_dir/cts_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/cts_summary.rpt
report_clock_skew -digits 3 >> $report_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
utl::teeFileAppendBegin $report_dir/cts_summary.rpt
report_design_area
utl::teeFileEnd

write_db $build_dir/6_cts.odb

source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/2_scan.odb
read_libraries slow
set block [ord::get_db_block]

# core and die size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# The core corner is the first site and row at or beyond the margin. Unless
# the die is given, its height h solves (ratio h - width margins)(h - height
# margins) = core area, and the core takes whole rows and sites inside the
# margins.
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_x [expr {$core_x + $core_margin}]
set margin_y [expr {$core_y + $core_margin}]
if {[llength $die_size]} {
    # a given die: whole rows and sites inside the margins
    lassign $die_size die_width die_height
    set rows [expr {int(floor(($die_height - $margin_y) / $row_height + 1e-9))}]
    set sites [expr {int(floor(($die_width - $margin_x) / $site_width + 1e-9))}]
} else {
    set a $aspect_ratio
    set b [expr {-($a * $margin_y + $margin_x)}]
    set c [expr {$margin_x * $margin_y - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {int(ceil(($die_height - $margin_y) / $row_height))}]
    set die_height [expr {$margin_y + $rows * $row_height}]
    set die_width [expr {$a * $die_height}]
    set sites [expr {int(floor(($die_width - $margin_x) / $site_width))}]
}
set core_right [expr {$core_x + $sites * $site_width}]
set core_top [expr {$core_y + $rows * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
utl::info FLW 20 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $die_width $die_height]

# tracks on the cell grid
set row [lindex [$block getRows] 0]
set row_origin [$row getOrigin]
set offset_x [expr {fmod([microns [lindex $row_origin 0]], $track_pitch_x)}]
set offset_y [expr {fmod([microns [lindex $row_origin 1]], $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $offset_x -x_pitch $track_pitch_x -y_offset $offset_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# macros
proc find_macro {pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 21 "$pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# pins face the middle band, R0 in the north row and MX in the south
set macro_plan {
    *u_lane0*u_stats*u_macro    west   north
    *u_lane0*u_walker*u_macro   centre north
    *u_buffer*u_ram_high*u_macro east   north
    *u_lane1*u_stats*u_macro    west   south
    *u_lane1*u_walker*u_macro   centre south
    *u_buffer*u_ram_low*u_macro east   south
}
set west_edge {}
foreach {pattern column side} $macro_plan {
    set inst [find_macro $pattern]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    switch $column {
        west {
            set x $core_x
            dict set west_edge $side [expr {$x + $width}]
        }
        centre {
            if {[dict exists $macro_gap_west $side]} {
                set x [snap [expr {[dict get $west_edge $side] + [dict get $macro_gap_west $side]}] $core_x $site_width]
            } else {
                set x [snap [expr {($core_x + $core_right - $width) / 2.0}] $core_x $site_width]
            }
        }
        east { set x [snap [expr {$core_right - $width}] $core_x $site_width] }
    }
    if {$side eq "north"} {
        set y [snap [expr {$core_top - $height}] $core_y $row_height]
        set orientation R0
    } else {
        set y $core_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# every macro inside the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 23 "[$inst getName] is off the grid or outside the core"
    }
    foreach other [macro_instances] {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            utl::error FLW 24 "[$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-outs: the halo beside the neighbours in a row, and the band side's,
# which the core edge on the other side makes the whole height
set halo [dbu $macro_halo]
set halo_band [dbu $macro_halo_band]
foreach inst [macro_instances] {
    odb::dbBox_create $inst $halo $halo_band $halo $halo_band
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo_band

# Put a soft blockage over every gap whose free width between halos is under
# the channel limit, because logic placed there jams the routing at its mouth.
set macros [macro_instances]
foreach first $macros {
    foreach second $macros {
        set left [$first getBBox]
        set right [$second getBBox]
        if {[$left xMax] >= [$right xMin]} {
            continue
        }
        set bottom [expr {max([$left yMin], [$right yMin])}]
        set top [expr {min([$left yMax], [$right yMax])}]
        if {$bottom >= $top} {
            continue
        }
        set free [expr {[microns [$right xMin]] - [microns [$left xMax]] - 2.0 * $macro_halo}]
        if {$free < $channel_limit} {
            set blockage [odb::dbBlockage_create $block [$left xMax] $bottom [$right xMin] $top]
            $blockage setSoft
            utl::info FLW 22 [format "soft blockage %.1f um wide between %s and %s" \
                [expr {[microns [$right xMin]] - [microns [$left xMax]]}] [$first getName] [$second getName]]
        }
    }
}

# pins
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc macro_box {pattern} {
    set box [[find_macro $pattern] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# a window between two macros is widened about its centre when the gap is
# too short for its pins at two tracks each
proc south_window {names from to} {
    global track_pitch_x
    set needed [expr {2.0 * $track_pitch_x * ([llength $names] + 4)}]
    set centre [expr {($from + $to) / 2.0}]
    set half [expr {max($to - $from, $needed) / 2.0}]
    return bottom:[expr {$centre - $half}]-[expr {$centre + $half}]
}

set band_bottom [lindex [macro_box *u_lane1*u_stats*u_macro] 3]
set band_top [lindex [macro_box *u_lane0*u_stats*u_macro] 1]
set middle [expr {($band_bottom + $band_top) / 2.0}]
set clock_window 15.0
set packet_window [expr {($band_top - $band_bottom) / 4.0}]
set lane1_stats [macro_box *u_lane1*u_stats*u_macro]
set lane1_table [macro_box *u_lane1*u_walker*u_macro]
set low_buffer [macro_box *u_buffer*u_ram_low*u_macro]

set_io_pin_constraint -pin_names [ports_matching {clk rst_n}] \
    -region left:[expr {$middle - $clock_window}]-[expr {$middle + $clock_window}]
set_io_pin_constraint -pin_names [ports_matching res0_*] \
    -region left:[expr {$middle + $clock_window}]-$band_top
set_io_pin_constraint -pin_names [ports_matching res1_*] \
    -region left:$band_bottom-[expr {$middle - $clock_window}]
set_io_pin_constraint -pin_names [ports_matching pkt_*] \
    -region right:[expr {$middle - $packet_window}]-[expr {$middle + $packet_window}]
set register_pins [ports_matching reg_*]
set_io_pin_constraint -pin_names $register_pins \
    -region [south_window $register_pins [lindex $lane1_table 2] [lindex $low_buffer 0]]
set test_pins [ports_matching {scan_* test_mode}]
set_io_pin_constraint -pin_names $test_pins \
    -region [south_window $test_pins [lindex $lane1_stats 2] [lindex $lane1_table 0]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
write_db $build_dir/3_floorplan.odb

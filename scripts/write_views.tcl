source flow/settings.tcl
source flow/common.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]
set model $views/${name}_${mode}_$corner.lib

# Only this corner is loaded. With several corners the model of the fast one
# takes the slow corner's clock-to-output and hides hold.
read_db $::env(VIEW_DB)
read_liberty $::env(VIEW_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach master $::env(VIEW_MACROS) {
    read_liberty $::env(VIEW_SRAM_DIR)/lib/${master}_$sram_corner.lib
}

# Inputs under a bound that ignores clock latency are noted while the mode
# is read, since their check must not count the capture clock's latency.
set unlatched {}
rename set_max_delay set_max_delay_kept
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $from >= 0} {
        foreach object [lindex $args $from+1] {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
                lappend ::unlatched [get_full_name $object]
            }
        }
    }
    # OpenSTA reads the caller's command text, so the call is passed as a string
    uplevel 1 [concat set_max_delay_kept $args]
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
rename set_max_delay {}
rename set_max_delay_kept set_max_delay
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The chip gives the outputs their load. It is taken off before the
# parasitics are read, because a load changed after the first timing keeps
# its old value in the reduced nets, and the model would count it twice.
set_load 0 [all_outputs]
read_spef $views/${name}_$corner.spef

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}
set inputs {}
foreach port [all_inputs] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend inputs $port
    }
}

# The model is written with the ports' sg13g2_buf_4 in place, so that each
# input sees the edge and the load that flat timing gives it. The chip adds
# its own driver's delay into the model's lumped pin load, and that delay,
# as the chip computes it for sg13g2_buf_4, is taken out of every arc.
proc first_stage {port} {
    set stage {}
    if {[get_full_name $port] in $::clock_ports} {
        set load [lindex [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] 0]
        foreach side {min max} {
            foreach edge {rise fall} {
                dict set stage $side $edge [get_property $load arrival_${side}_$edge]
            }
        }
        return $stage
    }
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max] {
            set points [get_property $path_end points]
            if {[llength $points] > 1} {
                dict set stage [$path_end min_max] $edge \
                    [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
            }
        }
    }
    return $stage
}

set_delay_calculator lumped_cap
set driver {}
foreach port $inputs {
    dict set driver [get_full_name $port] [first_stage $port]
}
set_delay_calculator dmp_ceff_elmore

# the transition at the clock pins, stated in the model
set stated {}
foreach port_name $clock_ports {
    set pin [sta::get_port_pin [get_ports $port_name]]
    lappend stated [format "%s %.3f ns" $port_name \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
puts "transition at the clock pins: [join $stated {, }]"

proc nominal {port edge} {
    set stage [dict get $::driver $port]
    return [expr {([dict get $stage min $edge] + [dict get $stage max $edge]) / 2.0}]
}

write_timing_model -library_name ${name}_${mode}_$corner -cell_name $top $model

# write_timing_model sets the derates aside, and the chip applies none to a
# check arc. Each input check is therefore taken again from the derated
# paths, late data against early clock for setup and the reverse for hold.
set checks {}
foreach port $inputs {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
        continue
    }
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set clock_edge [$path_end target_clk_edge]
            if {$clock_edge eq "NULL" || [$path_end is_output_delay]} {
                continue
            }
            set side [$path_end min_max]
            set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
            set latency [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set start [get_property [lindex [get_property $path_end points] 0] arrival]
            set clock_pin [get_full_name [lindex [get_property [$clock_edge clock] sources] 0]]
            set clock_rise [expr {[$clock_edge transition] eq "^"}]

            set delay [expr {$arrival - $start - [dict get $driver $port_name $side $edge]}]
            if {[$path_end is_path_delay] && $port_name in $unlatched} {
                set latency 0.0
            } else {
                set clock_side [dict get {max min min max} $side]
                set latency [expr {$latency - [dict get $driver $clock_pin $clock_side [expr {$clock_rise ? "rise" : "fall"}]]}]
            }
            set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]

            set type [dict get {max setup min hold} $side]_[expr {$clock_rise ? "rising" : "falling"}]
            set key [list $port_name $clock_pin $type $edge]
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                dict set checks $key $value
            }
        }
    }
}

# arcs rewritten in place
set file [open $model]
set lines [split [read $file] \n]
close $file
set written {}
set pin ""
set related ""
set type ""
set table ""
set count 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge
                      min_clock_tree_path max_clock_tree_path}} {
            error "$model: $pin has a $type arc, which the views do not handle"
        }
    } elseif {[regexp {^\s*((cell|rise|fall)_(rise|fall|transition|constraint))\(} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        if {[regexp {^(setup|hold)_} $type]} {
            set edge [dict get {rise_constraint rise fall_constraint fall} $table]
            set key [list $pin $related $type $edge]
            if {![dict exists $checks $key]} {
                error "$model: no derated path for the $type $edge check of $pin at $related"
            }
            set values [format %.5f [dict get $checks $key]]
            dict set written $key 1
            incr count
        } elseif {$table in {cell_rise cell_fall}} {
            # the chip's own driver delay at the clock pin comes off every delay
            if {[regexp {_clock_tree_path$} $type]} {
                set offset [nominal $pin [dict get {cell_rise rise cell_fall fall} $table]]
            } else {
                set offset [nominal $related [expr {$type eq "rising_edge" ? "rise" : "fall"}]]
            }
            set shifted {}
            foreach value [split $values ,] {
                lappend shifted [format %.5f [expr {$value - $offset}]]
            }
            set values [join $shifted ,]
        }
        set line "$head$values$tail"
    } elseif {[regexp {^(\s*comment\s*:\s*)""} $line -> head]} {
        set line "$head\"$name, $mode mode, $corner; nominal delays, derated input checks; clock transition [join $stated {, }]\";"
    }
    lappend result $line
}
dict for {key value} $checks {
    if {![dict exists $written $key]} {
        error "$model: the model has no [lindex $key 2] [lindex $key 3] check of [lindex $key 0] at [lindex $key 1]"
    }
}
set file [open $model w]
puts -nonewline $file [join $result \n]
close $file
puts "$model: $count input checks derated"

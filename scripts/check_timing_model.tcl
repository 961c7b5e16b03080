set side $::env(CHECK_SIDE)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(VIEW_NAME)
set top $::env(VIEW_TOP)
set views $::env(VIEW_DIR)
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]

# a warning or error while the design or its constraints are read stops the check
proc checked {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "$script: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {Warning|Error|not found} $line]} {
            error "$script: $line"
        }
    }
}

# design
checked {read_liberty $::env(VIEW_LIB_DIR)/sg13g2_stdcell_$corner.lib}
if {$side eq "flat"} {
    foreach master $::env(VIEW_MACROS) {
        checked {read_liberty $::env(VIEW_SRAM_DIR)/lib/${master}_$sram_corner.lib}
    }
    checked {read_verilog $views/$name.v}
    checked {link_design $top}
    checked {read_spef $views/${name}_$corner.spef}
} elseif {$side eq "model"} {
    checked {read_liberty $views/${name}_${mode}_$corner.lib}
    checked {read_verilog $::env(CHECK_WRAPPER)}
    checked {link_design ${top}_wrapper}
} else {
    error "CHECK_SIDE is flat or model, not $side"
}

# The mode's constraints as sign-off reads them. Their derates act on the
# model's delay arcs as the chip's own would, and on none of its checks.
set ::clock_tree_built 1
checked {read_sdc constraints/$mode.sdc}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc finite {value} {
    return [expr {![string match -nocase *inf* $value]}]
}

set output [open $::env(CHECK_REPORT) w]
puts $output "corner $corner $mode $side"

# The flat netlist gives the arrival at every register clock pin,
# macros included. The model gives only the earliest and latest of them, as
# the internal latency of its clock pin, and no mean.
set clock_ports {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    lappend clock_ports [get_full_name $source]

    # the clock pin is the port in the netlist and the model's own pin in the wrapper
    set clock_pin $source
    if {$side eq "model"} {
        set clock_pin [get_pins u_block/[get_full_name $source]]
    }
    set pin_arrival [midway $clock_pin]
    set pin_slew [get_property $clock_pin slew_max_rise]

    if {$side eq "flat"} {
        set arrivals {}
        set flops {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set arrival [midway $pin]
            lappend arrivals $arrival
            if {[get_property [$pin instance] ref_name] ni $::env(VIEW_MACROS)} {
                lappend flops $arrival
            }
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        puts $output [format "insertion %s %.4f %.4f %d %.4f %.4f %.4f" $clock_name $pin_arrival $pin_slew \
            [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
    } else {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock_name -include_internal_latency -digits 4
        set latency [sta::redirect_string_end]
        set internal {}
        set edge ""
        foreach line [split $latency \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
                set edge "$from$to"
            } elseif {$edge eq "riserise" && [regexp {^\s*(\S+)\s+(\S+)\s+internal clock latency} $line -> early late]} {
                set internal [list $early $late]
            }
        }
        if {[llength $internal] != 2} {
            error "$clock_name: no internal clock latency in the model\n$latency"
        }
        lassign $internal early late
        puts $output [format "insertion %s %.4f %.4f - none %.4f %.4f" $clock_name $pin_arrival $pin_slew \
            [expr {$pin_arrival + $early}] [expr {$pin_arrival + $late}]]
    }
}

# The window of a port is where the clock at the block's clock pins puts it,
# whatever the reference of its port delay: the latest and earliest arrival
# of an output, and the latest and earliest arrival that an input takes.
proc output_window {port check} {
    set pin [sta::get_port_pin $port]
    set side [dict get {setup max hold min} $check]
    set slack INF
    set arrivals {}
    foreach edge {rise fall} {
        set edge_slack [get_property $port slack_${side}_$edge]
        if {[finite $edge_slack]} {
            set slack [expr {[finite $slack] ? min($slack, $edge_slack) : $edge_slack}]
            lappend arrivals [get_property $pin arrival_${side}_$edge]
        }
    }
    if {![llength $arrivals]} {
        return {none none}
    }
    return [list [format %.4f $slack] [format %.4f [tcl::mathfunc::$side {*}$arrivals]]]
}

# An input is read from the worst path to each of its ends. Ends without a
# capture clock, such as antenna diodes that a bound from a port reaches,
# have nothing to match in the model and are left out.
proc input_window {port check} {
    set setup [expr {$check eq "setup"}]
    set slack {}
    set window {}
    foreach path_end [find_timing_paths -from $port -path_delay [expr {$setup ? "max" : "min"}] \
                          -group_path_count 1000 -endpoint_path_count 1] {
        # A path is read out before any other query, which may free it.
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "NULL"} {
            continue
        }
        set end_slack [get_property $path_end slack]
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set end_window [expr {$setup ? $start + $end_slack : $start - $end_slack}]
        if {![llength $window] || ($setup ? $end_window < $window : $end_window > $window)} {
            set window $end_window
        }
        if {![llength $slack] || $end_slack < $slack} {
            set slack $end_slack
        }
    }
    if {![llength $window]} {
        return {none none}
    }
    return [list [format %.4f $slack] [format %.4f $window]]
}

# ports
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        puts $output "port $port_name $direction constant"
        continue
    }
    set line [list port $port_name $direction]
    foreach check {setup hold} {
        if {$direction eq "input"} {
            lappend line $check {*}[input_window $port $check]
        } else {
            lappend line $check {*}[output_window $port $check]
        }
    }
    puts $output [join $line]
}
puts $output end
close $output

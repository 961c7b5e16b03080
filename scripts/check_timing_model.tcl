set side $::env(CHECK_SIDE)
set corner $::env(VIEW_CORNER)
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
    checked {read_liberty $views/${name}_$corner.lib}
    checked {read_verilog $::env(CHECK_WRAPPER)}
    checked {link_design ${top}_wrapper}
} else {
    error "CHECK_SIDE is flat or model, not $side"
}

# constraints as sign-off reads them
set ::clock_tree_built 1
checked {read_sdc constraints/func.sdc}

proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc finite {value} {
    return [expr {![string match -nocase *inf* $value]}]
}

set output [open $::env(CHECK_REPORT) w]
puts $output "corner $corner $side"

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

    set reference [lindex [at_mean_arrival $clock_name] 3]
    puts $output [format "reference %s %s %.4f %.4f" $clock_name [get_full_name $reference] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]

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
proc output_window {port check flat} {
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
        return [expr {$flat ? {none none -} : {none none}}]
    }
    set result [list [format %.4f $slack] [format %.4f [tcl::mathfunc::$side {*}$arrivals]]]
    if {$flat} {
        set clock [get_property [lindex [find_timing_paths -to $port -path_delay $side] 0] startpoint_clock]
        lappend result [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    return $result
}

# An input is read from its worst path into each path group. Ends without a
# capture clock, such as antenna diodes that a bound from a port reaches,
# have nothing to match in the model and are left out. With the flat
# netlist the worst path's data delay and its capture clock's arrival from
# the block's clock pin are given too, which the model folds into one check
# without the derates.
proc input_window {port check flat} {
    set setup [expr {$check eq "setup"}]
    set worst {}
    set window {}
    foreach path_end [find_timing_paths -from $port -path_delay [expr {$setup ? "max" : "min"}]] {
        # A path is read out before any other query, which may free it.
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "NULL"} {
            continue
        }
        set slack [get_property $path_end slack]
        set points [get_property $path_end points]
        set start [get_property [lindex $points 0] arrival]
        set delay [expr {[get_property [lindex $points end] arrival] - $start}]
        set end_window [expr {$setup ? $start + $slack : $start - $slack}]
        if {![llength $window] || ($setup ? $end_window < $window : $end_window > $window)} {
            set window $end_window
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $delay $clock [get_property $path_end endpoint_clock_pin] \
                [expr {[get_property $path_end startpoint_clock] ne "NULL"}]]
        }
    }
    if {![llength $worst]} {
        return [expr {$flat ? {none none - - - -} : {none none}}]
    }
    lassign $worst slack delay clock clock_pin clocked
    set result [list [format %.4f $slack] [format %.4f $window]]
    if {$flat} {
        set latency [expr {[midway $clock_pin] - [midway [lindex [get_property $clock sources] 0]]}]
        lappend result [format %.4f $delay] [get_name $clock] [format %.4f $latency] $clocked
    }
    return $result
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
            lappend line $check {*}[input_window $port $check [expr {$side eq "flat"}]]
        } else {
            lappend line $check {*}[output_window $port $check [expr {$side eq "flat"}]]
        }
    }
    puts $output [join $line]
}
puts $output end
close $output

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(VIEW_NAME)
set top $::env(VIEW_TOP)
set views $::env(VIEW_DIR)
set spef $::env(CHECK_SPEF)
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

checked {read_liberty $::env(VIEW_LIB_DIR)/sg13g2_stdcell_$corner.lib}
foreach master $::env(VIEW_MACROS) {
    checked {read_liberty $::env(VIEW_SRAM_DIR)/lib/${master}_$sram_corner.lib}
}
checked {read_verilog $views/$name.v}
checked {link_design $top}
if {![file exists $spef]} {
    error "$spef is missing"
}
checked {read_spef $spef}

# The views' SDC alone, then the analysis that sign-off sets up around it.
# The extraction is read again once the constraints are in, because a load
# set after the first timing does not reach the reduced nets.
checked {read_sdc $views/${name}_$mode.sdc}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
checked {read_spef $spef}

# every end as sign-off lists it, with the clock that captures it
set output [open $::env(CHECK_REPORT) w]
puts $output "corner\t$corner\t$mode"
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set clock [$path_end target_clk]
        puts $output [join [list slack $side [$path_end check_role] [get_full_name [$path_end pin]] \
            [get_full_name [get_property $path_end startpoint]] [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] \
            [format %.6f [sta::time_sta_ui [$path_end slack]]]] \t]
    }
    puts $output [format "worst\t%s\t%.6f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts $output end
close $output

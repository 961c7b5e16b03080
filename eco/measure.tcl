source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

# The frozen design before any change, with the extraction rules of either
# kit. The release's Liberty has no model for the withdrawn cells that the
# frozen design still holds, and keeps every other cell as it was, so the
# installed Liberty times both runs.
set rules [expr {[info exists ::env(MEASURE_RULES)] ? $::env(MEASURE_RULES) : "updated"}]
set libraries [expr {[info exists ::env(MEASURE_LIBRARIES)] ? $::env(MEASURE_LIBRARIES) : "original"}]
set name [expr {[info exists ::env(MEASURE_NAME)] ? $::env(MEASURE_NAME) : "0_frozen_$rules"}]

read_db $frozen_dir/9_final.odb
eco_read_libraries [eco_kit $libraries]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
eco_read_parasitics $frozen_dir/9_final.odb [eco_kit $rules] $name
eco_timing_report $name

set summary [open $eco_report_dir/${name}_cells.rpt w]
dict for {cell count} [withdrawn_count] {
    puts $summary "withdrawn $cell $count"
}
close $summary

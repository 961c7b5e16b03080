yosys -import
source flow/settings.tcl

# libraries
read_liberty -lib -overwrite [kit_file liberty $slow_lib]
foreach master $macro_masters {
    read_liberty -lib [kit_file macro_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib]
}

# design
read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# lanes stay whole until the count by lane is taken
if {[llength [tee -q -s result.string select -list-mod $lane_module*]]} {
    setattr -mod -set keep_hierarchy 1 $lane_module*
}

# generic synthesis
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
opt_clean -purge

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set abc_file [open flow/abc.script]
set abc_script [string map [list \n {; } {{D}} $clock_period_ps] [string trim [read $abc_file]]]
close $abc_file
abc -script "+$abc_script" -liberty $slow_lib -constr $build_dir/abc.constr -D $clock_period_ps {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# count by lane, then flatten
tee -q -o $report_dir/synth_hierarchy.txt stat -liberty $slow_lib
set stat_file [open $report_dir/synth_hierarchy.txt]
set stat_text [read $stat_file]
close $stat_file
set summary [open $report_dir/synth_lanes.txt w]
puts $summary [format "%-28s %8s %8s %12s" module cells buffers area_um2]
foreach section [lrange [split [string map {"\n=== " "\x01"} $stat_text] "\x01"] 1 end] {
    regexp {^(.+?) ===} $section -> module
    regexp -line {^\s+(\d+)\s+\S+\s+cells$} $section -> cells
    set macros 0
    foreach {line count} [regexp -all -inline -line {^\s+(\d+)\s+-\s+RM_IHPSG13_} $section] {
        incr macros $count
    }
    set buffers 0
    foreach {line count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+sg13g2_buf_\d+$} $section] {
        incr buffers $count
    }
    set area ""
    regexp {[Cc]hip area for (?:top )?module '[^']+': ([0-9.]+)} $section -> area
    puts $summary [format "%-28s %8d %8d %12s" $module [expr {$cells - $macros}] $buffers $area]
}
close $summary
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check
check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

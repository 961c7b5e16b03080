source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

# OpenSTA here keeps one mode's constraints at a time, so each mode is
# repaired in a session of its own, on the database of the one before:
# setup and hold in func, then hold in shift and in capture.
set mode $::env(ECO_REPAIR_MODE)
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "1_swap"}]
set start_parasitics [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "0_frozen_updated"}]
set source [dict get [list func $start shift 2_repair_func capture 2_repair_shift] $mode]
set target [dict get {func 2_repair_func shift 2_repair_shift capture 2_repair} $mode]

read_db $eco_dir/$source.odb
set kit [eco_kit updated]
eco_read_libraries $kit
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source [kit_file layer_rc [dict get $kit rc]]
set block [ord::get_db_block]

# The updated Liberty has no withdrawn cell, and they are named here too so
# that no repair can take one from a library read later.
set_dont_use [concat $dont_use_cells $withdrawn_cells]

# The swapped cells' pins no longer meet their wires, so the layout is not
# extracted again here. The frozen layout's extraction with the updated rules
# stands for it: the swapped cells keep their pin names, and their pin loads
# come from the updated Liberty.
eco_read_spef $start_parasitics
eco_timing_report [expr {$mode eq "func" ? $start : "${source}_$mode"}]

# The swapped cells are legalized and rerouted by the function mode's
# session. Later sessions move only the cells that they add or resize.
set swapped_instances [dict create]
if {$mode eq "func" && [file exists $eco_dir/swapped_instances.txt]} {
    set names [open $eco_dir/swapped_instances.txt]
    foreach line [split [string trim [read $names]] \n] {
        dict set swapped_instances [lindex $line 0] [lindex $line 1]
    }
    close $names
}

# Fill is taken out for the repair and placed again after routing.
remove_fillers
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set before [net_connections]

global_route -start_incremental
if {$mode eq "func"} {
    if {$eco_slew_margin > 0} {
        repair_design -slew_margin $eco_slew_margin
    } else {
        repair_design
    }
    repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $eco_max_buffer_percent
}

# The frozen design's port buffers stand up to 680 um inside the core. A hold
# buffer on an input port's net, legalized near the port, left a long wire on
# the port buffer's gate that no diode round mended, so its closure keeps
# those nets as the flow routed them.
set kept_nets {}
if {[info exists ::env(ECO_KEEP_PORT_NETS)]} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_percent
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# A hold buffer on an input port's net goes to the port. Placed at its load,
# it left the port's long wire on its own gate, and that net broke the
# antenna rule after each diode round.
foreach inst [$block getInsts] {
    if {[dict exists $start_master [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set port [[lindex [$net getBTerms] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$port xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max([$port yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        utl::info FLW 912 "[$inst getName] placed at port [[lindex [$net getBTerms] 0] getName]"
    }
}

# diodes beside the macros' inputs and the gates on their outputs; they are
# new cells, legalized with the rest
macro_diodes

# Only new and resized cells may move: every other cell is locked while the
# new ones are legalized, and placed again after it.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
            && ![dict exists $swapped_instances $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed
    }
}
utl::info FLW 910 "$mode: [llength $locked] cells locked, $changed new, resized or swapped cells to legalize"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved are routed again, and so is every net of
# a swapped cell, whose pins differ from the withdrawn cell's.
set after [net_connections]
set rerouted {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend rerouted $name
    }
}
dict for {name old} $swapped_instances {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend rerouted [$net getName]
        }
    }
}
set rerouted [lsort -unique $rerouted]
set record [open $eco_dir/rerouted_nets_$mode.txt w]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $record $name
}
close $record
utl::info FLW 911 "$mode: [llength $rerouted] nets are routed again"
global_route -end_incremental -congestion_report_file $eco_report_dir/repair_congestion_$mode.rpt

write_db $eco_dir/$target.odb

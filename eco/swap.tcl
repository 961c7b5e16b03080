source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

read_db $frozen_dir/9_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Each withdrawn cell becomes the nearest kept cell of its function, in
# place. Wider cells overlap their neighbours until the repair stage
# legalizes them, and their nets are routed again there.
set masters [dict create]
dict for {old new} $replacement {
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
        utl::error FLW 91 "replacement $new is not in the database"
    }
    dict set masters $old $master
}
set swapped [dict create]
set names [open $eco_dir/swapped_instances.txt w]
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {[dict exists $masters $old]} {
        $inst swapMaster [dict get $masters $old]
        dict incr swapped $old
        puts $names "[$inst getName] $old"
    }
}
close $names

set record [open $eco_dir/swapped.txt w]
foreach cell $withdrawn_cells {
    set count [expr {[dict exists $swapped $cell] ? [dict get $swapped $cell] : 0}]
    puts $record "$cell [dict get $replacement $cell] $count"
    utl::info FLW 92 "$cell to [dict get $replacement $cell]: $count"
}
close $record

dict for {cell count} [withdrawn_count] {
    if {$count > 0} {
        utl::error FLW 93 "$count instances of $cell remain"
    }
}
write_db $eco_dir/1_swap.odb

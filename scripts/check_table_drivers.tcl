# usage: NETLIST=file.v sta -no_init -exit scripts/check_table_drivers.tcl
# Every register whose output reaches an input of a code-table macro through
# logic alone must have its asynchronous reset and set tied off, so that a
# core reset moves those inputs only at a clock edge.
set ::env(FLOW_DIR) [file dirname $::env(NETLIST)]
source flow/settings.tcl

read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design $top

set tables [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $tables] != 2} {
    puts "TABLES FAIL expected two code-table macros, found [llength $tables]"
    exit 1
}

set failures 0
foreach table $tables {
    set inputs [get_pins -of_objects $table -filter "direction == input"]
    set registers 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set cell [get_cells -of_objects $start]
        if {[get_property $cell ref_name] in $macro_masters} {
            continue
        }
        incr registers
        foreach pin_name {RESET_B SET_B} {
            set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
            if {$pin eq ""} {
                continue
            }
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set tied 0
            foreach driver $drivers {
                if {[string match sg13g2_tiehi* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                puts "[get_full_name $table]: [get_full_name $cell] [get_property $cell ref_name] $pin_name on [get_full_name [get_nets -of_objects $pin]]"
                incr failures
            }
        }
    }
    puts "[get_full_name $table]: $registers driving registers"
    if {$registers == 0} {
        puts "TABLES FAIL no register found ahead of [get_full_name $table]"
        exit 1
    }
}

if {$failures} {
    puts "TABLES FAIL $failures registers ahead of the code tables have an asynchronous reset or set"
    exit 1
}
puts "TABLES PASS"

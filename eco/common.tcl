# kit: the updated copy, or the installed one to measure the frozen design
proc eco_kit {which} {
    global kit_dir platform_dir
    if {$which eq "updated"} {
        return [dict create lib $kit_dir/lib rules $kit_dir/IHP_rcx_patterns.rules rc $kit_dir/setRC.tcl \
            tech_lef $kit_dir/lef/sg13g2_tech.lef cell_lef $kit_dir/lef/sg13g2_stdcell.lef]
    }
    return [dict create lib $platform_dir/lib rules $platform_dir/rcx_patterns.rules rc $platform_dir/setRC.tcl \
        tech_lef $platform_dir/lef/sg13g2_tech.lef cell_lef $platform_dir/lef/sg13g2_stdcell.lef]
}

proc eco_read_libraries {kit} {
    global eco_corners corner_lib corner_sram sram_dir macro_masters
    define_corners {*}$eco_corners
    foreach corner $eco_corners {
        read_liberty -corner $corner [kit_file liberty [dict get $kit lib]/sg13g2_stdcell_[dict get $corner_lib $corner].lib]
        foreach master $macro_masters {
            read_liberty -corner $corner [kit_file macro_liberty $sram_dir/lib/${master}_[dict get $corner_sram $corner].lib]
        }
    }
}

# Extraction runs in a session of its own, since it drops the router's
# patches from the database. Each corner gets the nominal extraction with its
# capacitance scaled, as sign-off scales the flow's rules.
proc eco_read_parasitics {database kit name} {
    global eco_dir eco_report_dir eco_corners corner_cap
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_RULES) [dict get $kit rules]
    set ::env(EXTRACT_SPEF) $eco_dir/$name.spef
    exec openroad -no_init -exit eco/extract.tcl >& $eco_report_dir/${name}_extract.log
    foreach corner $eco_corners {
        set scaled $eco_dir/${name}_$corner.spef
        exec python3 scripts/scale_spef.py $eco_dir/$name.spef [dict get $corner_cap $corner] $scaled
    }
    eco_read_spef $name
}

proc eco_read_spef {name} {
    global eco_dir eco_corners
    foreach corner $eco_corners {
        read_spef -corner $corner $eco_dir/${name}_$corner.spef
    }
}

proc withdrawn_count {} {
    global withdrawn_cells
    set count [dict create]
    foreach cell $withdrawn_cells {
        dict set count $cell 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $count $master]} {
            dict incr count $master
        }
    }
    return $count
}

# pins and places of every signal net
proc net_connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc eco_timing_report {stage} {
    global eco_report_dir eco_corners
    set path $eco_report_dir/${stage}_timing.rpt
    utl::teeFileBegin $path
    foreach corner $eco_corners {
        puts "corner $corner setup"
        report_checks -path_delay max -corner $corner -format slack_only -digits 3
        puts "corner $corner hold"
        report_checks -path_delay min -corner $corner -format slack_only -digits 3
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
    utl::teeFileEnd
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_report_dir/${stage}_electrical.rpt
    foreach corner $eco_corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
            -digits 3 > $eco_report_dir/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -digits 3 \
            > $eco_report_dir/${stage}_hold_$corner.rpt
    }
}

# Antenna diodes at the hardened blocks. Sign-off's antenna check and the
# router's see neither the metal nor the gates inside a macro, and an SRAM's
# own wire takes up to 41% of the technology LEF's ratio. So every macro
# input gets a diode of its own beside its pin, and every standard cell gate
# that a macro output drives gets one beside the cell. A diode already on the
# net within reach of the pin counts, so the procedure runs in each repair
# session and adds only what that session's buffers took away.
set macro_diode_reach 60.0
set gate_diode_reach 15.0

proc macro_diodes {} {
    global antenna_diode macro_diode_reach gate_diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set used [dict create]
    set added 0
    set count 0
    # pins to protect: instance terminal, place to put the diode, reach
    set wanted {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set type [[$iterm getMTerm] getIoType]
            if {$type eq "INPUT"} {
                lappend wanted [list $iterm [diode_site_outside $iterm $box] [dbu $macro_diode_reach]]
            } elseif {$type eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && ![[$cell getMaster] isBlock]
                            && [[$cell getMaster] getName] ne $antenna_diode} {
                        lappend wanted [list $load [$cell getLocation] [dbu $gate_diode_reach]]
                    }
                }
            }
        }
    }
    foreach entry $wanted {
        lassign $entry iterm place reach
        set net [$iterm getNet]
        lassign $place x y
        set found 0
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] getName] ne $antenna_diode || [dict exists $used [$cell getName]]} {
                continue
            }
            lassign [$cell getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                dict set used [$cell getName] 1
                set found 1
                break
            }
        }
        if {$found} {
            continue
        }
        while {[$block findInst macro_diode_$count] ne "NULL"} {
            incr count
        }
        set diode [odb::dbInst_create $block $master macro_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        dict set used macro_diode_$count 1
        incr added
    }
    utl::info FLW 930 "[llength $wanted] macro inputs and gates on macro outputs, $added diodes added beside them"
    return $added
}

# a place just outside the macro's edge at the pin, from which placement takes
# the nearest free site beyond the halo
proc diode_site_outside {iterm box} {
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [dbu 1.0]
    set edges [list \
        [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $gap}]] \
        [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $py] \
        [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $gap}] $py]]
    set best {}
    set nearest {}
    foreach {distance site} $edges {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $site
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    lassign $best x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
    return [list $x $y]
}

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

proc read_libraries {corners} {
    global slow_lib fast_lib sram_dir macro_masters
    set suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [kit_file liberty [set ${corner}_lib]]
        foreach master $macro_masters {
            read_liberty -corner $corner [kit_file macro_liberty $sram_dir/lib/${master}_[dict get $suffix $corner].lib]
        }
    }
}

# a constraint that names nothing stops the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {WARNING|ERROR|not found|no match} $line]} {
            utl::error FLW 2 "$sdc: $line"
        }
    }
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The timer takes in-session extraction only in part (the routed clock tree
# read 0.6 ns fast), so the parasitics go through a SPEF file, read once for
# each corner as sign-off reads them.
proc read_corners {spef corners} {
    if {[llength $corners] == 1} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}

proc read_extracted {spef corners} {
    global platform_dir
    extract_parasitics -ext_model_file [kit_file rules $platform_dir/rcx_patterns.rules]
    write_spef $spef
    read_corners $spef $corners
}

# Extraction drops the router's patches from the database, so a session that
# still writes its database extracts in a session of its own.
proc extract_apart {database spef log} {
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit flow/extract.tcl >& $log
}

# Shared set-up of every stage: settings, libraries, corners, constraints

source $::env(SETTINGS)

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Libraries
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

proc load_stage {odb} {
    global sdc_file platform_dir signal_layers layer_adjustments
    read_db $::env(RESULTS)/$odb
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing
    }
}

proc set_routing {} {
    global signal_layers layer_adjustments
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc save_stage {odb} {
    write_db $::env(RESULTS)/$odb
}

proc report_stage {name} {
    set file $::env(REPORTS)/$name.rpt
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -digits 3
    tee -file $file {report_design_area}
    tee -append -file $file {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3}
    tee -append -file $file {report_worst_slack -max -digits 3}
    tee -append -file $file {report_tns -digits 3}
}

# Stage databases and reports

proc stage_file {name suffix} {
    return [file join $::env(BUILD_DIR) $name.$suffix]
}

proc read_stage {name} {
    puts "read: [stage_file $name odb]"
    read_db [stage_file $name odb]
}

proc write_stage {name} {
    puts "write: [stage_file $name odb], [stage_file $name def]"
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
}

proc report_file {name} {
    return [file join $::env(BUILD_DIR) reports $name]
}

# Timing and area summary of a stage
proc report_stage {name} {
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $worst $total $hold]
    report_design_area
    report_tns > [report_file ${name}_tns.rpt]
    report_wns > [report_file ${name}_wns.rpt]
    report_design_area > [report_file ${name}_area.rpt]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > [report_file ${name}_setup.rpt]
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 1 > [report_file ${name}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [report_file ${name}_electrical.rpt]
}

# Extract the routed wires and time them at every corner
proc read_extracted {name} {
    set spef [stage_file $name spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

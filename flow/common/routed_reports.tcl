# Reports on a routed database, from extracted parasitics

proc routed_reports {stage {routed_here 1}} {
    global build_dir platform_dir scenes block
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
    write_spef $build_dir/$stage.spef
    report_checks -path_delay max -scenes func_SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $build_dir/${stage}_setup.rpt
    foreach scene {func_SS func_FF shift_SS shift_FF} {
        report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $build_dir/${stage}_hold_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_drv.rpt
    report_clock_skew -digits 1 > $build_dir/${stage}_clock_skew.rpt

    set report [open $build_dir/${stage}_timing.rpt w]
    foreach scene $scenes {
        puts $report [format "%-14s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $report "slew violations [sta::max_slew_violation_count]"
    puts $report "capacitance violations [sta::max_capacitance_violation_count]"
    if {$routed_here} {
        puts $report "router markers [detailed_route_num_drvs]"
    }
    close $report
}

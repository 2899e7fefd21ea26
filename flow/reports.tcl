# Timing and electrical reports of a stage, at both corners

proc stage_reports {reports} {
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > $reports/hold_$corner.txt
    }
    report_worst_slack -max -digits 3 > $reports/summary.txt
    report_worst_slack -min -digits 3 >> $reports/summary.txt
    report_tns -digits 3 >> $reports/summary.txt
    report_design_area >> $reports/summary.txt
    # The scan enable and test mode trees are behind case analysis, which hides their slew, so
    # the limits are checked with the case lifted.
    set static_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $static_ports
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    set_case_analysis 0 $static_ports
}

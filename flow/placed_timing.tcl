source flow/load.tcl
read_db $out_dir/place.odb
source flow/timing.tcl
estimate_parasitics -placement

set reports $out_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
close $summary

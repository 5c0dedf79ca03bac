set corners {SS FF}
source flow/load_corners.tcl
read_db $out_dir/route.odb
source flow/post_cts.tcl
source flow/stage_report.tcl
source flow/repair.tcl

# timing on extracted wires
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

extract_routed $out_dir/route.spef
write_stage_report route

# An ECO round repairs what the routed wires still break, slack or slew, capacitance and fanout limits, and routes
# only the nets it touched.
set worst_slack 0
foreach scene [sta::scenes] {
  set worst_slack [expr {min($worst_slack, [sta::worst_slack_scene $scene max], [sta::worst_slack_scene $scene min])}]
}
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "routed: worst slack [sta::format_time $worst_slack 1] ps, $limit_violations slew, capacitance or fanout violations"
if {$worst_slack < 0 || $limit_violations > 0} {
  global_route -start_incremental
  repair_design
  # Timing is repaired only where it fails, because with its margins it would pad every path near them again.
  if {$worst_slack < 0} {
    repair_setup_and_hold
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/route_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_routed $out_dir/route_repair.spef
}
write_stage_report route_repair

write_db $out_dir/route_repair.odb

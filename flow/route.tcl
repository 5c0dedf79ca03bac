set corners {SS FF}
source flow/load_corners.tcl
read_db $out_dir/cts.odb
source flow/post_cts.tcl
source flow/stage_report.tcl
source flow/repair.tcl

# The router ends without an error where it judges an overflow small enough for detailed routing, and its
# congestion report can list an edge with usage over capacity where its own overflow table shows none. The report's
# edges over capacity are counted and printed for the run record, beside the table. -keep_to_tracks keeps the
# router off the closer upper-layer tracks that it would otherwise take as a last resort. The report is written
# only when some edge is listed, so the file is removed before each call.
set congestion_report $out_dir/reports/congestion.rpt
proc overflow_edges {} {
  global congestion_report
  set edges 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
      if {$usage > $capacity} {
        incr edges
      }
    }
    close $channel
  }
  return $edges
}

# global route
set_global_routing_layer_adjustment $signal_layers $route_reserve
set_global_routing_layer_adjustment M6 $m6_route_reserve
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -keep_to_tracks -verbose
puts "first global route overflow: [overflow_edges] gcell edges"

# repair on global routes
estimate_parasitics -global_routing
write_stage_report global_route_first
global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# The incremental pass reroutes only the nets about its congestion, in a few passes, so any overflow it leaves is
# taken out by routing every net again.
if {[file exists $congestion_report]} {
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -congestion_iterations 100 -keep_to_tracks -verbose
}
puts "global route report edges over capacity: [overflow_edges]"
estimate_parasitics -global_routing
write_stage_report global_route
write_db $out_dir/global_route.odb
write_guides $out_dir/global_route.guide

# a trial floorplan is judged at global route and goes no further
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

# Detailed routing starts only near timing closure, because a route far from it is repaired again at great cost.
# The timer gives slack in seconds and the period in the library's unit, picoseconds, so the slack is converted.
set route_gate [expr {-0.05 * [get_property [get_clocks clk] period]}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
puts [format "route gate: setup WNS %.1f ps at SS, gate %.1f ps" $setup_wns $route_gate]
if {$setup_wns < $route_gate} {
  error [format "setup WNS %.1f ps at global route, below the gate of %.1f ps" $setup_wns $route_gate]
}

# antennas
check_antennas -report_file $out_dir/reports/antenna_global.rpt
repair_antennas -ratio_margin 10

# detailed route
detailed_route -output_drc $out_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $out_dir/reports/antenna.rpt

# The database is kept with any violations left, so that the later stages and sign-off show them.
set channel [open $out_dir/reports/route_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
set summary [open $out_dir/reports/detailed_route_summary.txt w]
puts $summary "drc_violations $violations"
close $summary
puts "detailed route violations: $violations"

write_db $out_dir/route.odb

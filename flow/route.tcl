set corners {SS FF}
source flow/load_corners.tcl
read_db $out_dir/cts.odb
source flow/post_cts.tcl
source flow/stage_report.tcl
source flow/repair.tcl

# Global routes must leave no gcell edge over its capacity. The router ends without an error where it judges the
# overflow small enough for detailed routing, so the edges in its congestion report are counted. It writes that
# report only when some edge overflows, so the file is removed before each call.
set congestion_report $out_dir/reports/congestion.rpt
proc check_overflow {} {
  global congestion_report
  set edges 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set edges [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$edges > 0} {
    error "global routes overflow on $edges gcell edges, listed in $congestion_report"
  }
}

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose
check_overflow

# repair on global routes
estimate_parasitics -global_routing
write_stage_report global_route_first
global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
file delete $congestion_report
global_route -end_incremental
check_overflow
estimate_parasitics -global_routing
write_stage_report global_route
write_db $out_dir/global_route.odb

# Detailed routing starts only near timing closure, because a route far from it is repaired again at great cost.
set route_gate [expr {-0.05 * [get_property [get_clocks clk] period]}]
set setup_wns [sta::worst_slack_scene [sta::find_scene SS] max]
if {$setup_wns < $route_gate} {
  error "setup WNS [sta::format_time $setup_wns 1] ps at global route, below the gate of $route_gate ps"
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

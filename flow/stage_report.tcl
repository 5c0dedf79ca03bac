# timing, area and clock figures of a stage, one report file each and a summary
proc write_stage_report {stage} {
  global out_dir
  set reports $out_dir/reports
  file mkdir $reports

  report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_clock.rpt
  report_clock_latency >> $reports/${stage}_clock.rpt
  report_design_area > $reports/${stage}_area.rpt

  set summary [open $reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary "setup_wns_${name}_ps [sta::format_time [sta::worst_slack_scene $scene max] 1]"
    puts $summary "setup_tns_${name}_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"
    puts $summary "hold_wns_${name}_ps [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $summary "cells $cells"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $summary "utilisation_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]"
  close $summary
  puts [string trim [exec cat $reports/${stage}_summary.txt]]
}

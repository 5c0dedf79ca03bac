lassign $argv top sdc out_dir file_list
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# libraries at the slow corner, macros last
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Flops are limited to DFFHQN, whose SDFH twins replace them after the floorplan. ICG cells come only from clock_gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set channel [open $file_list]
set sources [split [string trim [read $channel]]]
close $channel
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/charoite.v

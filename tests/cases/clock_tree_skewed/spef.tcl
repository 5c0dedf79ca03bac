set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach group {INVBUF SEQ} {
  foreach vt {RVT LVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_def tests/cases/clock_tree_skewed/skewed.def
read_sdc tests/cases/clock_tree_skewed/skewed.sdc
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

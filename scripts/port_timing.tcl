# Clock-to-output and setup figures at the stream ports of a routed layout, at one corner, for comparison with that
# corner's Liberty model. Run in openroad with DEF, SPEF, SDC, CORNER and OUT in the environment.
foreach name {DEF SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL port timing: $name is not given"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL port timing: $::env($name) cannot be read"
    exit 1
  }
}
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# kit and memories at this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $libs] == 0} {
      puts "FAIL port timing: no $group $vt library for corner $corner"
      exit 1
    }
    read_liberty [lindex $libs 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The chip adds its own uncertainty, so none is counted here, as in the model.
set_clock_uncertainty 0 [all_clocks]

set outputs [get_ports {m_jet_tdata[*] m_jet_tvalid m_jet_tlast s_cand_tready}]
set inputs [get_ports {s_cand_tdata[*] s_cand_tvalid s_cand_tlast m_jet_tready}]
set clock [get_clocks clk]
set period [get_property $clock period]

# arrival at the end of the worst path of one search, or nothing when no path is found
proc end_arrival {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

# total capacitance on a port's net, the set_load included; the net carries the port's name
proc net_load {port} {
  set name [get_full_name $port]
  if {[catch { with_output_to_variable text [list report_net -digits 4 $name] }]} {
    return "none"
  }
  if {![regexp {Total capacitance:\s*([-0-9.eE]+)} $text -> load]} {
    return "none"
  }
  return $load
}

set file [open $::env(OUT) w]
puts $file "# corner $corner period $period"

# Setup is a check, which the chip does not derate again, so the model carries the block's derates in it. Input
# delays count from the clock port's edge, as the model's arcs do.
set_input_delay 0 -clock $clock $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $file "setup $name $transition none"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts $file [format "setup %s %s %.3f" $name $transition [expr {$period - $slack}]]
  }
}

# Clock-to-output is a delay arc, which the chip derates itself, so it is compared without the block's derates.
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  set load [net_load $port]
  foreach {limit side} {max late min early} {
    foreach transition {rise fall} {
      set arrival [end_arrival -${transition}_to $port -path_delay $limit]
      if {$arrival eq ""} {
        puts $file "output $name $side $transition none $load"
      } else {
        puts $file [format "output %s %s %s %.3f %s" $name $side $transition $arrival $load]
      }
    }
  }
}
close $file
puts "port timing at $corner: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(OUT)"

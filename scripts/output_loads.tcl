# Setup slack of each output port group at SS against the load that the parent puts on its ports, from the routed
# layout under the functional constraints. Run in openroad with DEF, SPEF, SDC and OUT in the environment; the scan
# outputs are timed under SHIFT_SDC when it is given.
foreach name {DEF SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL output loads: $name is not given"
    exit 1
  }
  if {$name ne "OUT" && ![file readable $::env($name)]} {
    puts "FAIL output loads: $::env($name) cannot be read"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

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
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $libs] == 0} {
      puts "FAIL output loads: no $group $vt library at SS"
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

# Each group starts at its budget load, since a load set below the constraints' own is not seen, and steps up to the
# largest index of the models' tables.
set groups {
  s_cand_tready 3 {s_cand_tready}
  bcast_out 3 {bcast_out[*]}
  m_jet 10 {m_jet_tdata[*] m_jet_tvalid m_jet_tlast}
  ahb 5 {hrdata[*] hreadyout hresp}
}
set steps {20 30 40 50 60 70 80 92.16}
set slew_limit 320

# worst setup slack and slew at a group's ports, with every port of the group at one load, and the setup slack of
# s_cand_tvalid, whose paths met the s_cand_tready port net in release 2.0
proc group_figures {patterns load} {
  set ports [get_ports $patterns]
  set_load $load $ports
  set worst ""
  set slew 0
  foreach port $ports {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set slew [expr {max($slew, [get_property $port slew_max])}]
  }
  set inside [find_timing_paths -path_delay max -from [get_ports s_cand_tvalid] -group_path_count 1 \
    -endpoint_path_count 1]
  return [list $worst $slew [get_property [lindex $inside 0] slack]]
}

# first load at which a figure crosses its bound, linear between the two loads around it
proc crossing {rows index bound rising} {
  set previous ""
  foreach row $rows {
    set value [lindex $row $index]
    if {($rising && $value > $bound) || (!$rising && $value < $bound)} {
      if {$previous eq ""} {
        return "below [lindex $row 0]"
      }
      lassign $previous load_0 value_0
      set value_0 [lindex $previous $index]
      set load_1 [lindex $row 0]
      return [format %.1f [expr {$load_0 + ($bound - $value_0) * ($load_1 - $load_0) / ($value - $value_0)}]]
    }
    set previous $row
  }
  return "above [lindex $previous 0]"
}

set file [open $::env(OUT) w]
puts $file "# group load_ff setup_slack_ps slew_ps s_cand_tvalid_setup_slack_ps"
foreach {group budget patterns} $groups {
  set rows {}
  foreach load [concat $budget $steps] {
    lassign [group_figures $patterns $load] slack slew inside
    if {$slack eq ""} {
      puts "FAIL output loads: no timed path reaches $group"
      exit 1
    }
    lappend rows [list $load [format %.1f $slack] [format %.1f $slew]]
    puts $file [format "%s %g %.1f %.1f %.1f" $group $load $slack $slew $inside]
  }
  puts $file "limit $group slack_zero_ff [crossing $rows 1 0 0] slew_${slew_limit}ps_ff [crossing $rows 2 $slew_limit 1]"
}
close $file
puts "output loads written to $::env(OUT)"

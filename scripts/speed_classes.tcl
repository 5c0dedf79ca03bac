# Failing setup or hold endpoints of a routed layout, sorted into path classes, with the count, the worst slack and
# the cell, wire and clock parts of the worst path of each class. Run in openroad with DEF, SPEF, SDC, CORNER, CHECK
# (setup or hold) and OUT in the environment.
foreach name {DEF SPEF SDC CORNER CHECK OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL speed classes: $name is not given"
    exit 1
  }
}
# SPEF=placement times a placed layout with estimated wires and ideal clocks
set placed [expr {$::env(SPEF) eq "placement"}]
foreach name [expr {$placed ? {DEF SDC} : {DEF SPEF SDC}}] {
  if {![file readable $::env($name)]} {
    puts "FAIL speed classes: $::env($name) cannot be read"
    exit 1
  }
}
set corner $::env(CORNER)
set check $::env(CHECK)
if {$check eq "setup"} {
  set delay_kind max
} elseif {$check eq "hold"} {
  set delay_kind min
} else {
  puts "FAIL speed classes: CHECK is $check, not setup or hold"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# layout, one corner's libraries and the layout's own parasitics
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
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_def $::env(DEF)
if {$placed} {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
}

# memory instances and the clock gates in front of their clock pins
set memory_instances {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $memories} {
    lappend memory_instances [get_full_name $inst]
  }
}
if {[llength $memory_instances] != 11} {
  puts "FAIL speed classes: [llength $memory_instances] memories found, not 11"
  exit 1
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  string range $pin_name 0 [expr {$slash - 1}]
}

proc is_memory {instance} {
  expr {$instance in $::memory_instances}
}

# The first rule that matches gives the class, so ports and clock domains come ahead of the units.
proc path_class {start end start_clock end_clock} {
  set start_instance [instance_of $start]
  set end_instance [instance_of $end]
  set end_pin [file tail $end]
  foreach name [list $start $end] {
    if {[regexp {^(scan_en|scan_in|scan_out|rst_n|hresetn)} $name]} {
      return scan_reset
    }
  }
  if {$end_pin in {SETN RESETN} || [regexp {u_(core|port|fabric)_reset} "$start $end"]} {
    return scan_reset
  }
  if {$start_clock eq "hclk" || $end_clock eq "hclk" || [regexp {^u_(bridge|regs)\.} "$start $end"]} {
    return bridge
  }
  if {[regexp {(^|\s)(bcast_|u_bcast\.)} "$start $end"]} {
    return bus
  }
  if {[regexp {(^|\s)(s_cand_|u_ingress\.)} "$start $end"]} {
    return ingress
  }
  if {[regexp {(^|\s)(m_jet_|u_jets\.)} "$start $end"]} {
    return jet_egress
  }
  if {[is_memory $end_instance] || [regexp {^u_matrix\.g_bank\[[0-9]+\]\.u_bank\.u_(read|write)_gate} $end_instance]
      || [regexp {^u_store\.u_(even|odd)_bank\.u_(read|write)_gate} $end_instance]
      || [regexp {^u_table\.u_ram\.u_gate} $end_instance]
      || ([string match u_fill.loaded* $start_instance] && [string match u_matrix.* $end_instance])} {
    return memory_enables_read_data
  }
  if {[is_memory $start_instance] && ![string match u_matrix.* $start_instance]} {
    return memory_enables_read_data
  }
  if {[string match u_matrix.* $start_instance] || [string match u_table.* $start_instance]} {
    return pair_table_read
  }
  if {[regexp {^u_merge\.(node_|select_)} $start_instance] || [regexp {^u_merge\.(node_|select_)} $end_instance]} {
    return merge_select
  }
  if {[string match u_merge.* $start_instance] || [string match u_merge.* $end_instance]} {
    return neighbour_update
  }
  if {[string match u_fill.* $start_instance] || [string match u_fill.* $end_instance]} {
    return distance_lanes
  }
  return other
}

proc get_pins_or_ports {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  get_ports $name
}

# cell, wire and clock parts of one path from its full report
proc path_parts {start end} {
  set command [list report_checks -path_delay $::delay_kind -through [get_pins_or_ports $start] \
    -to [get_pins_or_ports $end] -format full_clock_expanded -fields {input_pins} -digits 1]
  sta::redirect_string_begin
  set failed [catch $command message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL speed classes: path report from $start to $end: $message"
    exit 1
  }
  # the launch clock runs to the start pin, the data path to the arrival time, and the capture clock to the
  # uncertainty line
  set phase launch
  set cell 0.0
  set wire 0.0
  set cells 0
  set launch_latency 0.0
  set capture_edge 0.0
  set capture_latency 0.0
  set previous_time 0.0
  set pessimism 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> incr time]} {
      if {$phase eq "capture"} {
        set capture_edge $time
      }
      set previous_time $time
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> incr time pin cell_name]} {
      if {$phase eq "launch" && $pin eq $start} {
        set launch_latency $previous_time
        set phase data
      }
      if {$phase eq "data"} {
        if {$pin eq $start || [get_property [get_pins_or_ports $pin] direction] ne "input"} {
          set cell [expr {$cell + $incr}]
          incr cells
        } else {
          set wire [expr {$wire + $incr}]
        }
      } elseif {$phase eq "capture"} {
        set capture_latency [expr {$time - $capture_edge}]
      }
      set previous_time $time
      continue
    }
    if {[regexp {data arrival time} $line] && $phase eq "data"} {
      set phase capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> incr time]} {
      set pessimism $incr
      set phase done
    } elseif {[regexp {clock uncertainty|library (setup|hold) time} $line]} {
      set phase done
    }
  }
  if {$phase ne "done"} {
    puts "FAIL speed classes: the path report from $start to $end could not be parsed"
    exit 1
  }
  list $cell $wire $cells $launch_latency $capture_latency $pessimism $text
}

# SLACK_BELOW (ps, default 0) widens the sort to endpoints that pass by less than it
set slack_below [expr {[info exists ::env(SLACK_BELOW)] ? $::env(SLACK_BELOW) : 0}]
set paths [find_timing_paths -path_delay $delay_kind -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$slack_below - 0.001}]]
set output [open $::env(OUT) w]
puts $output "# $check at $corner, [llength $paths] endpoints under $slack_below ps"
puts $output "# class\tslack_ps\tstartpoint\tendpoint"
set classes {}
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock]
  set slack [get_property $path_end slack]
  puts $output [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
  # path objects do not outlive the next report, so the worst path is kept by its pins
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start $end]
  }
  set entry [dict get $classes $class]
  lset entry 0 [expr {[lindex $entry 0] + 1}]
  if {$slack < [lindex $entry 1]} {
    lset entry 1 $slack
    lset entry 2 $start
    lset entry 3 $end
  }
  dict set classes $class $entry
}
close $output

# one line for each class, and the worst path's parts and report
set class_names {merge_select neighbour_update pair_table_read distance_lanes memory_enables_read_data ingress
  jet_egress bus bridge scan_reset other}
set least ""
foreach path_end [find_timing_paths -path_delay $delay_kind -group_path_count 1] {
  set slack [get_property $path_end slack]
  if {$least eq "" || $slack < $least} {
    set least $slack
  }
}
puts [format "speed %s %s: %d endpoints under %s ps, least slack %.1f ps" $check $corner [llength $paths] $slack_below $least]
foreach class $class_names {
  if {![dict exists $classes $class]} {
    puts "class $class: 0 endpoints"
    continue
  }
  set entry [dict get $classes $class]
  lassign $entry count worst start end
  lassign [path_parts $start $end] cell wire cells launch capture pessimism text
  puts [format "class %s: %d endpoints, worst %.1f ps, %s -> %s, cells %.1f ps (%d), wires %.1f ps, launch clock %.1f ps, capture clock %.1f ps, pessimism removed %.1f ps, skew %+.1f ps" \
    $class $count $worst $start $end $cell $cells $wire $launch $capture $pessimism [expr {$capture + $pessimism - $launch}]]
  puts $text
}

# each memory's read data and inputs, failing or not, for the memory clocks' latency
if {$check eq "setup"} {
  foreach instance [lsort $memory_instances] {
    # a path object does not outlive the next search, so each is read at once
    set read [find_timing_paths -path_delay max -from [get_cells $instance] -group_path_count 1]
    if {[llength $read] == 0} {
      puts "FAIL speed classes: memory $instance has no timed read path"
      exit 1
    }
    set read_slack [get_property [lindex $read 0] slack]
    set read_end [get_full_name [get_property [lindex $read 0] endpoint]]
    set input [find_timing_paths -path_delay max -to [get_pins $instance/*] -group_path_count 1]
    if {[llength $input] == 0} {
      puts "FAIL speed classes: memory $instance has no timed input path"
      exit 1
    }
    set input_slack [get_property [lindex $input 0] slack]
    set input_end [get_full_name [get_property [lindex $input 0] endpoint]]
    puts [format "memory %s: read data %.1f ps to %s, inputs %.1f ps at %s" $instance $read_slack $read_end \
      $input_slack $input_end]
  }
}

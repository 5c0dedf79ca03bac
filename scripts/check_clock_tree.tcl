# Clock arrivals at one corner of a routed layout, and the spread of the port registers about each clock's mean.
# Run in openroad with DEF, SPEF, SDC and CORNER (SS, TT or FF) in the environment; it exits 1 on a miss.
foreach name {DEF SPEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock tree: $name is not given"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL clock tree: $::env($name) cannot be read"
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
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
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

# a register's arrival is the midpoint of its early and late arrivals, which the derates pull apart
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# registers on port paths, found from the timing paths that start or end at a port
# The paths of one search are freed by the next, so each is read before the next search.
set port_instances [dict create]
foreach {side option ports} [list endpoint -from [all_inputs] startpoint -to [all_outputs]] {
  foreach path_end [find_timing_paths $option $ports -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end $side]
    if {![get_property $pin is_port]} {
      dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set limit [expr {max(0.05 * $period, 30.0)}]

  set flops {}
  set memory_pins {}
  set memory_arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ni $memories} {
      lappend flops $pin
    }
  }

  # Every clock pin of a memory counts, since a write port alone is not a register that launches.
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $memories} continue
    foreach pin [get_pins -quiet [get_full_name $inst]/*clk] {
      set arrival_clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap item $arrival_clocks { get_full_name $item }] $name] < 0} continue
      lappend memory_pins $pin
      lappend memory_arrivals [arrival $pin]
    }
  }
  if {[llength $flops] == 0} {
    puts "FAIL clock $name: no registers"
    set failed 1
    continue
  }

  set arrivals [lmap pin $flops { arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$latest < 1.0} {
    puts "FAIL clock $name: no tree, every register at [format %.1f $latest] ps"
    set failed 1
    continue
  }

  set port_count 0
  set worst_offset 0.0
  set worst_register ""
  foreach pin $flops value $arrivals {
    if {![dict exists $port_instances [get_full_name [get_cells -of_objects $pin]]]} continue
    incr port_count
    set offset [expr {abs($value - $mean)}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_register [get_full_name $pin]
    }
  }
  set memory_offset [expr {[llength $memory_arrivals] ? \
    max(abs([tcl::mathfunc::max {*}$memory_arrivals] - $mean), abs([tcl::mathfunc::min {*}$memory_arrivals] - $mean)) : 0.0}]

  puts [format "clock %s corner %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $corner [llength $flops] $earliest $latest $mean [expr {$latest - $earliest}]]
  puts [format "clock %s corner %s: %d memory clock pins, at most %.1f ps from the mean" \
    $name $corner [llength $memory_arrivals] $memory_offset]
  foreach pin $memory_pins value $memory_arrivals {
    puts [format "memory %s corner %s: arrival %.1f ps, %+.1f ps from the mean" \
      [get_full_name $pin] $corner $value [expr {$value - $mean}]]
  }
  set verdict [expr {$worst_offset <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s clock %s corner %s: %d port registers within %.1f ps of the mean (limit %.1f ps), worst %s" \
    $verdict $name $corner $port_count $worst_offset $limit $worst_register]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed

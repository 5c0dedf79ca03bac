# The hresetn window of the AHB bridge at one corner of a routed layout, and the registers that each reset's
# asynchronous set reaches. Run in openroad with DEF, SPEF, SDC, CORNER (SS, TT or FF) and WINDOW (ps) in the
# environment; it exits 1 on a miss.
foreach name {DEF SPEF SDC CORNER WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL reset window: $name is not given"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL reset window: $::env($name) cannot be read"
    exit 1
  }
}
set corner $::env(CORNER)
set window $::env(WINDOW)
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

# The fall of hresetn is timed as data launched at the hclk pin's edge, so the constraints' bound on it and the
# clock's uncertainty, which is margin rather than delay, are left out. The derates stay in.
set source [open $::env(SDC)]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {\-from \[get_ports hresetn\]} $line]} {
    lappend lines $line
  }
}
close $source
set sdc [file join [pwd] reset_window_$corner.sdc]
if {[info exists ::env(WORK)]} {
  set sdc [file join $::env(WORK) reset_window_$corner.sdc]
}
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $sdc
set_input_delay 0 -clock hclk [get_ports hresetn]
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The timer leaves the asynchronous set and clear arcs out unless asked.
set sta_preset_clear_arcs_enabled 1

set failed 0
proc miss {text} {
  global corner failed
  puts "FAIL reset window $corner: $text"
  set failed 1
}

proc time_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

# registers that each reset reaches through its synchronizer's asynchronous set
# The held registers must agree with the request register, and at the data phase's last edge the core-reset flag
# may enter cut alone, so none of these may be reached.
set held {^u_bridge\.request_(address|write|wdata)(\[[0-9]+\])?(\$.*)?$}
set last_edge {^u_bridge\.(ready_q|read_data|hrdata)(\[[0-9]+\])?(\$.*)?$}
set request_name {^u_bridge\.request(\$.*)?$}
set request_pin ""
foreach {reset synchronizer} {rst_n u_bridge.u_core_reset_seen hresetn u_bridge.u_fabric_reset} {
  set through [get_pins -quiet $synchronizer.u_second/QN]
  if {[llength $through] == 0} {
    miss "$synchronizer.u_second/QN is not in the layout"
    continue
  }
  set ends [find_timing_paths -from [get_ports $reset] -through $through -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set registers {}
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      lappend registers [get_full_name $pin]
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    lappend registers $name
    if {$reset eq "hresetn" && [regexp $request_name $name]} {
      set request_pin $pin
    }
  }
  set registers [lsort -unique $registers]
  puts "endpoints of $reset through $synchronizer: [llength $registers]"
  foreach name $registers {
    puts "  $name"
  }
  if {[llength $registers] == 0} {
    miss "no path from $reset through $synchronizer, so the asynchronous set is not timed"
  }
  foreach name $registers {
    if {[regexp $held $name]} {
      miss "held register $name is an endpoint of $reset through $synchronizer"
    }
    if {$reset eq "rst_n" && [regexp $last_edge $name]} {
      miss "last-edge register $name is an endpoint of $reset through $synchronizer"
    }
  }
}

# window about the request edge
# A fall that reaches the request register's data pin a setup time before its clock is seen at that edge, and one
# that reaches it after its clock and hold time is not, so the window spans from (data + setup - clock) before the
# edge at the hclk pin to (clock + hold - data) after it. The interface states it as the two sums that bound it.
if {$request_pin eq ""} {
  miss "the request register is not an endpoint of hresetn"
} else {
  set request [get_full_name [get_cells -of_objects $request_pin]]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $request_pin] -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} {
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $request_pin]]/CLK]
  }
  set through [get_pins u_bridge.u_fabric_reset.u_second/QN]
  set figures {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports hresetn] -through $through -to $request_pin -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      miss "no $check path from hresetn to $request"
      continue
    }
    set path_end [lindex $ends 0]
    dict set figures $check data [time_ps [$path_end data_arrival_time]]
    dict set figures $check margin [time_ps [$path_end margin]]
    dict set figures $check clock [time_ps [$path_end target_clk_delay]]
  }
  if {[dict size $figures] == 2} {
    set data_max [dict get $figures setup data]
    set setup [dict get $figures setup margin]
    set clock_min [dict get $figures setup clock]
    set data_min [dict get $figures hold data]
    set hold [dict get $figures hold margin]
    set clock_max [dict get $figures hold clock]
    set before [expr {$data_max + $setup - $clock_min}]
    set after [expr {$clock_max + $hold - $data_min}]
    puts [format "request register %s" $request]
    puts [format "data %.1f ps max, %.1f ps min; setup %.1f ps, hold %.1f ps; clock %.1f ps min, %.1f ps max" \
      $data_max $data_min $setup $hold $clock_min $clock_max]
    puts [format "window %.1f ps before the edge, %.1f ps after it" $before $after]
    puts [format "reset window %s: data and setup %.1f ps, clock %.1f ps, limit %s ps" $corner \
      [expr {$data_max + $setup}] $clock_max $window]
    foreach {label value} [list "data and setup" [expr {$data_max + $setup}] "clock" $clock_max \
      "window before the edge" $before "window after the edge" $after] {
      if {$value > $window} {
        miss [format "%s %.1f ps exceeds %s ps" $label $value $window]
      }
    }
  }
}

if {$failed} {
  exit 1
}
puts "PASS reset window $corner"

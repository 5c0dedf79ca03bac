# Setup and hold slack at each memory's enable pins and at the enable pins of the clock gates that drive memory
# clock pins, at one corner of a routed layout. Run in openroad with DEF, SPEF, SDC and CORNER in the environment.
foreach name {DEF SPEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL enable slack: $name is not given"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL enable slack: $::env($name) cannot be read"
    exit 1
  }
}
set corner $::env(CORNER)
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

proc worst {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# enable pins of the memories, then of the gates whose clock output reaches a memory clock pin
set pins {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell in $memories} {
    foreach name {wen_in ren_in ce_in} {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  } elseif {[string match ICG* $cell]} {
    set output [get_pins [get_full_name $inst]/GCLK]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] in $memories} {
        lappend pins [get_pins [get_full_name $inst]/ENA]
        break
      }
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL enable slack: no memory enable pins"
  exit 1
}

set failed 0
foreach pin $pins {
  set setup [worst $pin max]
  set hold [worst $pin min]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL enable [get_full_name $pin] corner $corner: not timed"
    set failed 1
    continue
  }
  puts [format "enable %s corner %s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] $corner $setup $hold]
}
exit $failed

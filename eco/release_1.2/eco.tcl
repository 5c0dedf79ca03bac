set corners {SS FF}
source flow/load_corners.tcl
read_db $::env(ECO_START)
source flow/post_cts.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]
file mkdir $out_dir/reports

# A metal-only change: every cell of the start layout, fill and spares included, keeps its master, place and
# orientation, and the patch may only add nets and move pins between nets.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start_cells [cell_states]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout does not hold"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the layout does not hold"
  }
  return $net
}

global_route -start_incremental

# the patch
set touched [dict create]
set channel [open $::env(ECO_PATCH)]
set records [split [read $channel] \n]
close $channel
set connections 0
set connected_pins {}
foreach record $records {
  if {$record eq "" || [string index $record 0] eq "#"} continue
  set fields [split $record " "]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      # a spare taken into use is no longer held against repair
      set inst [find_inst $name]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set net [find_net $net_name]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
      lappend connected_pins $name/$pin
      incr connections
    }
    default {
      error "a metal-only patch holds nets and connections only: $record"
    }
  }
}
puts "patch: $connections connections, nets touched: [join [dict keys $touched] {, }]"

# Only the touched nets lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

set channel [open $out_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "detailed route violations: $violations"
if {$violations > 0} {
  error "the rerouted nets leave $violations violations"
}

# cells held as they were
set end_cells [cell_states]
if {[dict size $end_cells] != [dict size $start_cells]} {
  error "[dict size $start_cells] cells at the start and [dict size $end_cells] now"
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    error "$name changed from $state"
  }
}
puts "cells unchanged: [dict size $end_cells]"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
write_stage_report eco

# worst setup and hold through each pin that the patch connected, for the ECO record
set changed_report [open $out_dir/reports/eco_changed_logic.txt w]
file delete $out_dir/reports/eco_reset_window.rpt
foreach pin $connected_pins {
  foreach {check scene} {max SS min FF max shift_SS min shift_FF} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $check -scenes $scene] 0]
    puts $changed_report "$pin $check $scene [format %.1f [get_property $path slack]]\
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
close $changed_report
puts [string trim [exec cat $out_dir/reports/eco_changed_logic.txt]]

# The interface's window for hresetn at the request edge rests on the delay from the pin through the reset
# synchronizer's asynchronous set, which timing follows only with the preset and clear arcs enabled. The clock's
# delay to the register is in the same report.
set sta_preset_clear_arcs_enabled 1
foreach scene {SS FF} {
  report_checks -from [get_ports hresetn] -through [get_pins $connected_pins] -path_delay max \
    -scenes $scene -format full_clock_expanded -digits 1 >> $out_dir/reports/eco_reset_window.rpt
}
set sta_preset_clear_arcs_enabled 0
foreach scene {SS FF} {
  report_checks -through [get_pins $connected_pins] -path_delay max -scenes $scene -format full_clock_expanded \
    -digits 1 >> $out_dir/reports/eco_reset_window.rpt
}
puts [exec grep -E {data arrival|library setup|slack|/CLK} $out_dir/reports/eco_reset_window.rpt]

# the scan chains are the start layout's
file copy -force [file join [file dirname $::env(ECO_START)] eco_scan_chains.txt] $out_dir/eco_scan_chains.txt

write_db $out_dir/eco.odb

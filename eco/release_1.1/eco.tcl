set corners {SS FF}
source flow/load_corners.tcl
read_db $::env(ECO_START)
source flow/post_cts.tcl
source flow/stage_report.tcl
source flow/repair.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_file $::env(ECO_PATCH)
file mkdir $out_dir/reports

# the start layout's cells keep their places; fill comes out here and goes back in the finishing stage
remove_fillers
global_route -start_incremental

# the patch
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout does not hold"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the layout does not hold"
  }
  return $net
}

proc place_new {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set channel [open $patch_file]
set records [split [read $channel] \n]
close $channel
set counts [dict create remove 0 net 0 cell 0 connect 0 chain 0 spare 0]
set chain_added [dict create]
set spare_groups {}
set new_cells [dict create]
foreach record $records {
  if {$record eq "" || [string index $record 0] eq "#"} continue
  set fields [split $record " "]
  set kind [lindex $fields 0]
  switch $kind {
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      place_new [odb::dbInst_create $block $master $name] $x $y
      dict set new_cells $name 1
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set net [find_net $net_name]
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    chain {
      dict set chain_added [lindex $fields 1] [lindex $fields 2]
    }
    spare {
      # each group's inputs hang on its tie-low cell
      lassign $fields - group name master_name x y clock_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      place_new $inst $x $y
      dict set new_cells $name 1
      set tie_name ${group}_tie_low
      if {[string match TIELO* $master_name]} {
        set tie_net [odb::dbNet_create $block $tie_name]
        [$inst findITerm L] connect $tie_net
        lappend spare_groups $group
      } else {
        set tie_net [find_net $tie_name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK" && $clock_name ne ""} {
            set clock_net [find_net $clock_name]
            $iterm connect $clock_net
            touch $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      $inst setDoNotTouch 1
      touch $tie_net
    }
    default {
      error "unknown patch record: $record"
    }
  }
  dict incr counts $kind
}
puts "patch: [dict get $counts remove] cells removed, [dict get $counts cell] cells and [dict get $counts spare] spare\
  cells added in [llength $spare_groups] groups, [dict get $counts net] nets added, [dict get $counts connect]\
  connections"

# nets that the removed cells leave without pins go too
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
puts "nets left without pins and removed: $nets_removed"
global_connect

# new cells legalised into the whitespace beside the locked start cells
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend start_cells $inst
  }
}
set start_placed {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_placed $inst
  }
}
detailed_placement -max_displacement {200 40}
check_placement
foreach inst $start_placed {
  $inst setPlacementStatus PLACED
}

# scan chains of the patched layout
set chains_in [open [file join [file dirname $::env(ECO_START)] scan_chains.txt]]
set chains_out [open $out_dir/eco_scan_chains.txt w]
set lengths {}
foreach line [split [string trim [read $chains_in]] \n] {
  set chain [lindex $line 1]
  set length [expr {[lindex $line 3] + ([dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0)}]
  lset line 3 $length
  lappend lengths $length
  puts $chains_out $line
}
close $chains_in
close $chains_out
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "chains of $shortest to $longest flops"
}
puts "scan chains: $shortest to $longest flops"

# Only the nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted by the patch: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# timing on extracted wires
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

extract_routed $out_dir/eco_patch.spef
write_stage_report eco_patch
write_db $out_dir/eco_patch.odb

# Repair rounds take the slews, setup and hold that the routed patch breaks, until both meet or three rounds have
# run. Start cells keep their masters and places, so only the patch's cells and new buffers change. Hold is repaired
# to just under zero here. The flow's margin, and at zero the repair's own padding of narrow endpoints, would buffer
# paths of the start layout that already meet hold (1,393 and 361 buffers in two trials).
set hold_margin -0.1
set start_names [dict create]
foreach inst $start_cells {
  dict set start_names [$inst getName] 1
}

proc worst_slack {} {
  set worst 0
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene max], [sta::worst_slack_scene $scene min])}]
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  foreach inst $start_cells {
    $inst setDoNotTouch 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  global_route -start_incremental
  repair_design
  repair_setup_and_hold
  foreach inst $start_placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $start_placed {
    $inst setPlacementStatus PLACED
  }

  # cells that the round resized or moved lose the wires to their pins
  set rewired 0
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  puts "repair round $round: nets rerouted after cells were moved or resized: $rewired"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  foreach inst $start_cells {
    $inst setDoNotTouch 0
  }
  extract_routed $out_dir/eco.spef
  set worst [worst_slack]
  puts "repair round $round: worst slack [sta::format_time $worst 1] ps"
  if {$worst >= 0} break
}
write_stage_report eco

# worst setup and hold into each part of the new logic, for the ECO record
set new_logic_report [open $out_dir/reports/eco_new_logic.txt w]
foreach {part pins} {
  counter u_regs.saturated_count*/D
  counter_gate u_regs.u_saturated_gate.u_icg/ENA
  clip_flop u_jets.saturated*/D
  read_data u_bridge.response_rdata*/D
  bridge_decode u_bridge.error_q*/D
} {
  foreach {check scene} {max SS min FF} {
    set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay $check -scenes $scene] 0]
    puts $new_logic_report "$part $check $scene [format %.1f [get_property $path slack]]\
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
close $new_logic_report
puts [string trim [exec cat $out_dir/reports/eco_new_logic.txt]]

set channel [open $out_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "detailed route violations: $violations"

write_db $out_dir/eco.odb

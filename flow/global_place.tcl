source flow/load.tcl
read_db $out_dir/scan_swap.odb
source flow/timing.tcl

# shift paths are timed in the flow too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net on the far side of a buffer or an inverter
proc through_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$direction eq "backward" && [$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

# broadcast flops found from the ports, stage one loads from bcast_in and stage two drives bcast_out
proc port_flops {pattern direction pin} {
  global block
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne ""} {
      foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] eq $pin} {
          lappend flops [$iterm getInst]
        }
      }
      set net [through_buffer $net $direction]
    }
  }
  return $flops
}

proc column_region {name flops x_low x_high} {
  global block dbu core_margin band_height
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($band_height * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "$name: [llength $flops] flops"
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
column_region bcast_west [port_flops bcast_in* forward D] $core_margin [expr {$core_margin + $band_column_width}]
column_region bcast_east [port_flops bcast_out* backward QN] [expr {$die_width - $core_margin - $band_column_width}] \
  [expr {$die_width - $core_margin}]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $out_dir/global_place.odb

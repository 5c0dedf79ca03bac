source flow/load.tcl
read_db $out_dir/scan_swap.odb
source flow/timing.tcl

# shift paths are timed in the flow too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# broadcast cells found from the ports: stage one loads from bcast_in and stage two drives bcast_out, each with the
# buffers and inverters between it and its pin
proc port_cells {pattern direction pin} {
  global block
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq $pin} {
          lappend cells $inst
        } elseif {[regexp {^(BUF|INV)} $master_name]} {
          if {$direction eq "forward" && [$iterm isInputSignal]} {
            lappend cells $inst
            set next [[$inst findITerm Y] getNet]
          } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            lappend cells $inst
            set next [[$inst findITerm A] getNet]
          }
        }
      }
      set net $next
    }
  }
  return $cells
}

proc column_region {name cells x_low x_high} {
  global block dbu core_margin band_height
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($band_height * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "$name: [llength $cells] cells"
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# The bus takes about half of the band's M4 and M6 tracks, so logic between the columns is held to a lower density.
create_blockage -region [list [expr {$core_margin + $band_column_width}] $core_margin \
  [expr {$die_width - $core_margin - $band_column_width}] $band_height] -max_density $band_density
# The broadcast registers would pile up at the inner edge of their columns, where every bus wire leaves, so the
# columns are held to a density that fills them from edge to edge.
create_blockage -region [list $core_margin $core_margin [expr {$core_margin + $band_column_width}] $band_height] \
  -max_density $column_density
create_blockage -region [list [expr {$die_width - $core_margin - $band_column_width}] $core_margin \
  [expr {$die_width - $core_margin}] $band_height] -max_density $column_density
column_region bcast_west [port_cells bcast_in* forward D] $core_margin [expr {$core_margin + $band_column_width}]
column_region bcast_east [port_cells bcast_out* backward QN] [expr {$die_width - $core_margin - $band_column_width}] \
  [expr {$die_width - $core_margin}]

# channels between memories
# Wires to the memories' M4 pins reach them only through the channels, since M1 to M4 are blocked over the memories.
# Logic in a channel is held to a lower density, so that the pins' wires find tracks there.
proc gap {low_a high_a low_b high_b} {
  list [expr {max($low_a, $low_b) > min($high_a, $high_b)}] [expr {min($high_a, $high_b)}] [expr {max($low_a, $low_b)}]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}
set channel_count 0
foreach box_a $macro_boxes {
  foreach box_b $macro_boxes {
    lassign $box_a ax0 ay0 ax1 ay1
    lassign $box_b bx0 by0 bx1 by1
    if {$ax0 > $bx0 || ($ax0 == $bx0 && $ay0 >= $by0)} continue
    lassign [gap $ax0 $ax1 $bx0 $bx1] x_apart x_low x_high
    lassign [gap $ay0 $ay1 $by0 $by1] y_apart y_low y_high
    if {!$x_apart && !$y_apart} continue
    if {($x_apart && $x_high - $x_low > $channel_width_limit) || ($y_apart && $y_high - $y_low > $channel_width_limit)} continue
    if {!$x_apart} {
      lassign [lsort -real [list $ax0 $ax1 $bx0 $bx1]] - x_low x_high -
    }
    if {!$y_apart} {
      lassign [lsort -real [list $ay0 $ay1 $by0 $by1]] - y_low y_high -
    }
    create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density $channel_density
    incr channel_count
  }
}
puts "channel blockages: $channel_count"

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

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
column_region bcast_west [port_cells bcast_in* forward D] $core_margin [expr {$core_margin + $band_column_width}]
column_region bcast_east [port_cells bcast_out* backward QN] [expr {$die_width - $core_margin - $band_column_width}] \
  [expr {$die_width - $core_margin}]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def

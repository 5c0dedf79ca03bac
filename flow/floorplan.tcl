source flow/load.tcl

read_verilog $out_dir/synth/$top.v
link_design $top

# outline and rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source flow/timing.tcl

# macros
set block [ord::get_db_block]
foreach {master index x y orientation} $macro_table {
  set instances [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  set name [lindex $instances $index]
  if {$name eq ""} {
    error "no instance $index of $master"
  }
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  # the macros' M4 pins sit on the M4 track pitch from their own origin, so the origin goes on that pitch
  set y [expr {round($y / $macro_pin_pitch) * $macro_pin_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the table"
  }
}

# halos
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin positions on every track_step-th track of a layer
proc track_positions {layer_name axis low high} {
  global track_step
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set picked {}
  set count 0
  foreach position $positions {
    set micron [expr {double($position) / $dbu}]
    if {$micron < $low || $micron > $high} continue
    if {$count % $track_step == 0} {
      lappend picked [list $micron $layer_name]
    }
    incr count
  }
  return $picked
}

proc edge_slots {layers axis low high} {
  set slots {}
  foreach layer $layers {
    lappend slots {*}[track_positions $layer $axis $low $high]
  }
  return [lsort -real -index 0 $slots]
}

proc place_run {ports slots edge_coordinate axis} {
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] pins for [llength $slots] places"
  }
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot position layer
    if {$axis eq "y"} {
      place_pin -pin_name $port -layer $layer -location [list $edge_coordinate $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position $edge_coordinate] -force_to_die_boundary
    }
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# each port's layer in the reference floorplan, which every port keeps
proc reference_layers {path} {
  set layers {}
  set name ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^- (\S+) \+ NET } $line -> name]} continue
    if {$name ne "" && [regexp {^\s*\+ LAYER (\S+) } $line -> layer]} {
      dict set layers [string map {\\ {}} $name] $layer
      set name ""
    }
  }
  close $handle
  return $layers
}
set wanted_layers [reference_layers $pin_reference]

# The run of slots nearest to a centre whose layers are the ports' reference layers. Slots alternate between two
# layers in a pattern that repeats every few slots, so a match lies within one pattern of the centred run.
proc centred_slots {slots ports centre} {
  global wanted_layers
  set count [llength $ports]
  set positions [lmap slot $slots { lindex $slot 0 }]
  set nearest 0
  foreach position $positions {
    if {$position >= $centre} break
    incr nearest
  }
  set centred [expr {max(0, $nearest - $count / 2)}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set first [expr {$centred + $shift}]
    if {$first < 0 || $first + $count > [llength $slots]} continue
    set run [lrange $slots $first [expr {$first + $count - 1}]]
    if {[matches_layers $ports $run]} {
      return $run
    }
  }
  error "no run of [llength $ports] slots near $centre keeps the ports' layers"
}

proc matches_layers {ports slots} {
  global wanted_layers
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    if {![dict exists $wanted_layers $port] || [dict get $wanted_layers $port] ne [lindex $slot 1]} {
      return 0
    }
  }
  return 1
}

# broadcast band, west and east at equal heights and layers
set band_slots [edge_slots $side_layers y $band_pin_start $band_height]
foreach bus {bcast_in bcast_out} {
  if {![matches_layers [bus_bits $bus 640] $band_slots]} {
    error "the band's slots do not keep the layers of $bus"
  }
}
place_run [bus_bits bcast_in 640] $band_slots 0 y
place_run [bus_bits bcast_out 640] $band_slots $die_width y

# candidate stream, west, beside the store
set candidate_ports [concat [bus_bits s_cand_tdata 64] s_cand_tvalid s_cand_tlast s_cand_tready]
set west_slots [edge_slots $side_layers y [expr {$band_height + 1}] [expr {$die_height - 1}]]
place_run $candidate_ports [centred_slots $west_slots $candidate_ports $candidate_pin_centre] 0 y

# jet stream, north, over the subtraction unit
set jet_ports [concat [bus_bits m_jet_tdata 64] m_jet_tvalid m_jet_tlast m_jet_tready]
set north_slots [edge_slots $end_layers x 1 [expr {$die_width - 1}]]
place_run $jet_ports [centred_slots $north_slots $jet_ports $jet_pin_centre] $die_height x

# configuration, clocks, resets and scan, south centre
set south_ports [concat [bus_bits scan_in 8] hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite [bus_bits hsize 3] \
  hready [bus_bits hwdata 32] rst_n clk hclk hresetn [bus_bits hrdata 32] hreadyout hresp scan_en [bus_bits scan_out 8]]
set south_slots [edge_slots $end_layers x 1 [expr {$die_width - 1}]]
place_run $south_ports [centred_slots $south_slots $south_ports [expr {$die_width / 2}]] 0 x

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

source flow/load.tcl
read_db $out_dir/scan_stitch.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# globally placed cells of the units that get spares of their own
set unit_prefixes {
  merge {u_merge.}
  subtraction {u_jets.}
  bridge {u_bridge. u_regs.}
  ingress {u_ingress.}
}
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set unit_points [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {unit prefixes} $unit_prefixes {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend unit_points $unit [centre $inst]
      }
    }
  }
}

# three groups a unit, at the medians of three slices of its cells from west to east
set unit_groups 3
set groups {}
dict for {unit prefixes} $unit_prefixes {
  if {![dict exists $unit_points $unit] || [llength [dict get $unit_points $unit]] < $unit_groups} {
    error "unit $unit ($prefixes) has too few placed cells for $unit_groups spare groups"
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [dict get $unit_points $unit]]]
  set count [llength $points]
  for {set slice 0} {$slice < $unit_groups} {incr slice} {
    set chunk [lrange $points [expr {$slice * $count / $unit_groups}] [expr {($slice + 1) * $count / $unit_groups - 1}]]
    set xs [lsort -real [lmap point $chunk { lindex $point 0 }]]
    set ys [lsort -real [lmap point $chunk { lindex $point 1 }]]
    set middle [expr {[llength $chunk] / 2}]
    lappend groups [list $unit [lindex $xs $middle] [lindex $ys $middle]]
  }
}

# five columns by three rows over the core
set grid_columns 5
set grid_rows 3
set grid_margin 12.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + $grid_margin + ($core_x1 - $core_x0 - 2 * $grid_margin) * ($column + 0.5) / $grid_columns}]
    set y [expr {$core_y0 + $grid_margin + ($core_y1 - $core_y0 - 2 * $grid_margin) * ($row + 0.5) / $grid_rows}]
    lappend groups [list core $x $y]
  }
}

# group contents, five cells a row
set tie_master TIELOx1_ASAP7_75t_L
set spare_masters {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set cells_per_row 5
set group_rows {}
set masters [concat $tie_master $spare_masters]
for {set first 0} {$first < [llength $masters]} {incr first $cells_per_row} {
  lappend group_rows [lrange $masters $first [expr {$first + $cells_per_row - 1}]]
}
set half_width 0
foreach cells $group_rows {
  set width 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set width [expr {$width + [$master getWidth] / double($dbu)}]
  }
  set half_width [expr {max($half_width, $width / 2)}]
}
set half_height [expr {[llength $group_rows] * $row_height / 2}]

# keep-outs, the macros with their halos and the broadcast columns
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] \
      [expr {$y1 + $macro_halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [microns $box]
  }
}

# A group on a keep-out moves to the nearest side of it that stays in the core. Release 1.1 left this to the
# legaliser, which moved its groups off the memories in the same way.
proc clear_of_keep_outs {x y} {
  global keep_outs half_width half_height core_x0 core_y0 core_x1 core_y1
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x + $half_width <= $x0 || $x - $half_width >= $x1 || $y + $half_height <= $y0 || $y - $half_height >= $y1} {
        continue
      }
      set best ""
      foreach candidate [list [list [expr {$x0 - $half_width}] $y] [list [expr {$x1 + $half_width}] $y] \
        [list $x [expr {$y0 - $half_height}]] [list $x [expr {$y1 + $half_height}]]] {
        lassign $candidate cx cy
        if {$cx - $half_width < $core_x0 || $cx + $half_width > $core_x1 || $cy - $half_height < $core_y0 ||
            $cy + $half_height > $core_y1} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "no free side next to the keep-out $box for a spare group at ($x, $y)"
      }
      lassign $best x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "a spare group found no place clear of the keep-outs near ($x, $y)"
}

# the bridge group nearest the bridge's hclk registers takes its flop on hclk
set clock_net [[$block findBTerm clk] getNet]
set fabric_clock_net [[$block findBTerm hclk] getNet]
set fabric_points {}
foreach iterm [$fabric_clock_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match u_bridge.* [[$iterm getInst] getName]]} {
    lappend fabric_points [centre [$iterm getInst]]
  }
}
if {$fabric_points eq ""} {
  error "no bridge register on hclk"
}
set fabric_group ""
for {set index 0} {$index < [llength $groups]} {incr index} {
  lassign [lindex $groups $index] unit x y
  if {$unit ne "bridge"} continue
  foreach point $fabric_points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$fabric_group eq "" || $distance < $fabric_distance} {
      set fabric_group $index
      set fabric_distance $distance
    }
  }
}

# cells, tie nets and clocks
set report [open $out_dir/reports/spares.txt w]
set spare_count 0
for {set index 0} {$index < [llength $groups]} {incr index} {
  lassign [lindex $groups $index] unit x y
  lassign [clear_of_keep_outs $x $y] x y
  set group [format spare_%02d_%s $index $unit]
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  if {$tie_net eq "NULL"} {
    error "net ${group}_tie_low already exists"
  }
  set flop_clock [expr {$index == $fabric_group ? $fabric_clock_net : $clock_net}]

  set row_index [expr {round(($y - $core_y0) / $row_height) - [llength $group_rows] / 2}]
  set kind_index 0
  foreach cells $group_rows {
    set width 0
    foreach master_name $cells {
      set width [expr {$width + [[$db findMaster $master_name] getWidth] / double($dbu)}]
    }
    set cell_x [expr {$core_x0 + round(($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set cell_y [expr {$core_y0 + $row_index * $row_height}]
    foreach master_name $cells {
      set master [$db findMaster $master_name]
      if {$master_name eq $tie_master} {
        set name ${group}_tie
      } else {
        regexp {^([A-Z0-9]+?)x} $master_name - kind
        set name ${group}_[string tolower $kind]_$kind_index
        incr kind_index
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cannot create $name"
      }
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
      incr spare_count

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $flop_clock
        } elseif {[$mterm getSigType] eq "SIGNAL" && ([$mterm getIoType] eq "INPUT" || $master_name eq $tie_master)} {
          $iterm connect $tie_net
        }
      }
      # A do-not-touch flop stops the tree builder, so only the gates and the tie cell are held.
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
    incr row_index
  }
  # Repair buffers tie nets of many pins, so the group's tie net is held as well.
  $tie_net setDoNotTouch 1
  puts $report [format "group %02d unit %s centre %.3f %.3f clock %s" $index $unit $x $y [$flop_clock getName]]
}
close $report
puts [string trim [exec cat $out_dir/reports/spares.txt]]
puts "spare cells: $spare_count in [llength $groups] groups, hclk flop in group\
  [format %02d $fabric_group] [format %.1f $fabric_distance] um from the nearest bridge register on hclk"

global_connect

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

write_db $out_dir/spares.odb

source flow/load.tcl
read_db $out_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# Each via stack is three cuts wide, the fewest that give its M8 landing the minimum area, so that it takes few M3
# to M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $upper_cut_pitch -max_columns $stack_cut_columns

# M8 straps
# M8 runs along the rails, and pdngen stops with PDN-0179 when a grid holds both, so the straps form a grid of their
# own. Each is centred on a rail of its net, VDD on the first and VSS three rows up, and is narrow enough to clear
# the via stacks on the rails of the other net beside it.
define_pdn_grid -name m8_straps -voltage_domains CORE
add_pdn_stripe -grid m8_straps -layer M8 -width $m8_width -spacing [expr {3 * $row_height - $m8_width}] \
  -pitch $m8_pitch -offset $row_height -starts_with POWER
add_pdn_connect -grid m8_straps -layers {M8 M9} -cut_pitch $upper_cut_pitch

# macro grids from the M4 pins up to M9
# Where a macro's edge minus its halo falls on a row boundary (banks 0, 2, 4 and 6 and the table), the rail there
# touches the halo, and a grid with the full halo leaves that rail without a stack over the macro's width. The grid's
# halo is therefore a row shorter than the placement halo below and above the macro.
set macro_grid_halo [list $macro_halo [expr {$macro_halo - $row_height}] $macro_halo [expr {$macro_halo - $row_height}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer M8 -width $macro_m8_width -spacing $macro_m8_spacing -pitch $macro_m8_pitch \
  -offset $macro_m8_offset
add_pdn_connect -grid macros -layers {M4 M5}
# The stacks from M5 to M8 cross the M6 tracks over the memories, where the wires to the memories' pins and the
# merge core's wires run, so they are kept to three rows of cuts like the rails' stacks.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $upper_cut_pitch -max_rows $stack_cut_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $upper_cut_pitch

pdngen

# doubled M8 to M9 vias
# Where an M8 strap crosses an M9 strap of its net, the rail below it also carries a stack, and pdngen puts the
# stack's top via inside the strap's via with its cuts off the strap via's grid, which gives cut shorts and cut
# spacing errors on V8. The stack's via is removed there, and its M8 landing joins the strap. Strap vias are filed
# under every row that they span, to find them quickly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round($row_height * $dbu)}]
set via_clearance [expr {round($upper_cut_pitch * $dbu)}]
set removed_vias 0
set removed_boxes {}
foreach net_name {VDD VSS} {
  set strap_vias {}
  set stack_vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
      if {[$box getDY] * 2 < round($m8_width * $dbu)} {
        lappend stack_vias $box
        continue
      }
      for {set row [expr {[$box yMin] / $row_pitch - 1}]} {$row <= [$box yMax] / $row_pitch + 1} {incr row} {
        dict lappend strap_vias $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $stack_vias {
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $row_pitch}]
    if {![dict exists $strap_vias $row]} continue
    foreach strap_via [dict get $strap_vias $row] {
      lassign $strap_via x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 &&
          [$box yMax] + $via_clearance > $y0 && [$box yMin] - $via_clearance < $y1} {
        lappend removed_boxes [list [$box getSWire] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed_vias
        break
      }
    }
  }
}
puts "stack vias removed under M8 strap vias: $removed_vias"

# The stack's M8 landing can stick out past the end of a strap, which is a min step error, and the strap alone
# encloses the stack's V7 cuts, so the landing goes too.
set removed_landings 0
foreach removed $removed_boxes {
  lassign $removed wire x0 y0 x1 y1
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "DRCFILL"} continue
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbSBox_destroy $box
      incr removed_landings
    }
  }
}
puts "stack M8 landings removed: $removed_landings"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/power_grid.odb
write_def $out_dir/power_grid.def

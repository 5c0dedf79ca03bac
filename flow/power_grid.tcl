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
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer M8 -width $macro_m8_width -spacing $macro_m8_spacing -pitch $macro_m8_pitch \
  -offset $macro_m8_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $upper_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/power_grid.odb
write_def $out_dir/power_grid.def

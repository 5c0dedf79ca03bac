source flow/load.tcl
read_db $out_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The rails join M9 by via stacks. M8 runs parallel to the rails, so its straps belong to the macro grids, where they
# cross both M5 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# macro grids from the M4 pins up to M9
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/power_grid.odb
write_def $out_dir/power_grid.def

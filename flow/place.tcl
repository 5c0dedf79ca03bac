source flow/load.tcl
read_db $out_dir/scan_stitch.odb
source flow/timing.tcl

# shift paths are repaired too
unset_case_analysis [get_ports scan_en]

# The band's density limit only steers global placement, and it would fail the row check over the band's taps.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# buffering and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair at the slow corner, clocks ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

global_connect

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog -remove_cells [list $tap_cell] $out_dir/place.v

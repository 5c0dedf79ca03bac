source flow/load.tcl
read_db $out_dir/spares.odb
source flow/timing.tcl
source flow/repair.tcl

# shift paths are repaired too
unset_case_analysis [get_ports scan_en]

# The band's density limit only steers global placement, and it would fail the row check over the band's taps.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# port buffers
# A port that meets logic gets a buffer of its own, so that its load and drive are known to the parent. Ports that
# meet only buffers, inverters and the D pins of registers, such as the broadcast bus, are left as they are. A scan
# input counts as logic, since it meets the scan multiplexer.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([regexp {^(BUF|INV)} $master] || ([regexp {^(SDFH|DFF)} $master] && $pin eq "D"))} {
      return 1
    }
  }
  return 0
}
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  if {![port_needs_buffer $bterm]} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_in -net_name port_in
  } else {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_out -net_name port_out
  }
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count"

# Repair would size the port buffers away where a port's load is small, so they are kept as they are.
set_dont_touch [get_cells {port_in* port_out*}]

# buffering and legal rows
estimate_parasitics -placement
hold_spare_flops 1
repair_design
detailed_placement
optimize_mirroring

# setup repair at the slow corner, clocks ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
hold_spare_flops 0
detailed_placement
check_placement

global_connect

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog -remove_cells [list $tap_cell] $out_dir/place.v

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

# An output port's net carries the port alone (Charoite-JPS interface, Ports), so that no path inside the
# block depends on the load that the parent puts on the port. A port whose net also reaches a cell input or another
# port gets a buffer that drives the port alone, and every other load stays on the driver's net.
proc port_internal_loads {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach other [$net getBTerms] {
    if {[$other getName] ne [$bterm getName]} {
      lappend loads "port [$other getName]"
    }
  }
  return $loads
}

set port_buffer_count 0
set port_loads_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {![port_needs_buffer $bterm]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_in -net_name port_in
  } else {
    set loads [port_internal_loads $bterm]
    if {![port_needs_buffer $bterm] && [llength $loads] == 0} continue
    set port [get_ports [$bterm getName]]
    if {[llength $port] != 1} {
      error "port [$bterm getName] is not found once"
    }
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_out -net_name port_out
    if {[llength $loads] > 0} {
      set buffer ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      set driver_net [[$buffer findITerm A] getNet]
      puts "port buffer [$buffer getName] drives [$bterm getName] alone; left on [$driver_net getName]: [join $loads {, }]"
      incr port_loads_moved
    }
  }
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count, of which $port_loads_moved keep internal loads off an output port's net"

# Every output port's net must now hold its driver and the port alone.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set loads [port_internal_loads $bterm]
  if {[llength $loads] > 0} {
    error "output port [$bterm getName] still drives [join $loads {, }]"
  }
}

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

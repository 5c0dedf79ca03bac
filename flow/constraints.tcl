# a constraint that names nothing stops the stage
proc read_constraints {sdc mode} {
  with_output_to_variable messages { read_sdc -mode $mode $sdc }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-.*( not found| does nothing)} $line]} {
      error "the constraints of $sdc name objects that do not exist: $line"
    }
  }
}

read_constraints $func_sdc func
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# clock trunks on the upper layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

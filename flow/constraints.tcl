# A constraint that matches nothing stops the stage. The fast libraries lack some arcs of XOR and XNOR cells, which
# the timer reports (STA-1122) when it first builds its graph, so that warning is let through.
with_output_to_variable messages { read_sdc $func_sdc }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-} $line] && ![regexp {STA-1122} $line]} {
    error "the constraints name objects that do not exist: $line"
  }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# clock trunks on the upper layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

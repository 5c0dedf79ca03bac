# a constraint that matches nothing stops the stage
with_output_to_variable messages { read_sdc $func_sdc }
puts -nonewline $messages
if {[regexp {WARNING STA-} $messages]} {
  error "the constraints name objects that do not exist"
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

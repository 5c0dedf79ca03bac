# metal-only ECO patch, written by scripts/metal_patch.py from the change and the routed layout's netlist and
# DEF; flow/eco.tcl applies it
# gate: _074451_ (OA211x2_ASAP7_75t_R) at 95.418 17.820, next state of u_bridge.request$_DFFE_PP_
# signal: _026573_, driven by _066134_, also enables 42 held registers
# term: _014639_, output of u_bridge.u_fabric_reset.u_second
# spare: spare_08_bridge_ao22_12 (AO22x1_ASAP7_75t_L) at 94.500 21.330, 3.6 um from the gate, of 3 unused
# B1 and B2 stay on spare_08_bridge_tie_low
# cut: _074451_/A2 from _026573_
net patch_1_2_request_set
connect spare_08_bridge_ao22_12 A1 _026573_
connect spare_08_bridge_ao22_12 A2 _014639_
connect spare_08_bridge_ao22_12 Y patch_1_2_request_set
connect _074451_ A2 patch_1_2_request_set

source flow/settings.tcl
read_db $out_dir/eco.odb

# Fill and tap cells are the start layout's, because a metal-only change moves and adds no cell.
set fill_cells [lmap {cell vt} {FILLER R FILLERxp5 R FILLER L FILLERxp5 L FILLER SL FILLERxp5 SL} {
  string cat $cell _ASAP7_75t_ $vt
}]
global_connect
check_placement

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/final.v

source flow/settings.tcl
read_db $out_dir/route_repair.odb

# filler cells
# Decap cells carry M1 shapes that can clash with routed M1, so only plain fillers close the rows after routing.
# Each gap takes a filler of its neighbours' threshold implant.
set fill_cells [lmap {cell vt} {FILLER R FILLERxp5 R FILLER L FILLERxp5 L FILLER SL FILLERxp5 SL} {
  string cat $cell _ASAP7_75t_ $vt
}]
filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out_dir/final.v

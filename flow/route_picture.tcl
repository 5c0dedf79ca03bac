source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/final.def

# signal wires and cells, without the supply straps and the fillers
save_image -resolution 0.3 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  doc/layout.png

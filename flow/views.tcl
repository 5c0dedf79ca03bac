# One session writes the views that hold no delays, and one session for each corner writes that corner's Liberty,
# because with several corners loaded every model takes the slow corner's clock-to-output.
set view $::env(VIEW)
set corners [expr {$view eq "abstract" ? "TT" : $view}]
source flow/load_corners.tcl
read_db $out_dir/final.odb
set views_dir $out_dir/views
set ::clock_tree_built 1

if {$view eq "abstract"} {
  source flow/constraints.tcl
  set_case_analysis 0 [get_ports scan_en]

  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # parasitics of the routed wires, and the constraints as the layout resolves them
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/$top.spef
  read_spef $views_dir/$top.spef
  write_sdc $views_dir/$top.sdc
} else {
  # The model's constraints leave out set_driving_cell, whose cell write_timing_model would add to every arc.
  read_sdc $views_dir/$top.model.sdc
  source $platform/setRC.tcl
  read_spef $views_dir/$top.spef

  # the layout tool's own settings for the models
  if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
    source $::env(VIEWS_HOOK)
  }
  write_timing_model -corner $view -library_name ${top}_$view $views_dir/${top}_$view.lib
}

# Setup slack of the merge loop's paths at placement, at SS with ideal clocks: from the select registers through the
# pair read, into the working set's pT, and into the enables of the working set's pT gates.
source flow/load.tcl
read_db $out_dir/place.odb
source flow/timing.tcl
estimate_parasitics -placement

set select_regs [get_cells {u_merge.select_index* u_merge.select_partner*}]
set pt_regs [get_cells {u_merge.g_entry*pt_q* u_merge.sum_q*}]
set pt_gates [get_pins {u_merge.g_entry*u_pt_gate.u_icg/ENA}]

# A group without a path is printed as none, and fails only where a path must exist.
proc worst {label required args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "loop_slack $label none"
    if {$required} {
      error "no path for $label"
    }
    return
  }
  set path [lindex $paths 0]
  puts "loop_slack $label [sta::format_time [$path slack] 1] ps to [get_full_name [$path pin]]"
}

worst from_select 1 -from $select_regs
worst select_to_pt 1 -from $select_regs -to $pt_regs
worst select_to_pt_gate 0 -from $select_regs -to $pt_gates
worst to_pt_gate 1 -to $pt_gates
report_checks -path_delay max -from $select_regs -digits 1 -fields {fanout cap}

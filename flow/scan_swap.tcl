source flow/load.tcl
read_db $out_dir/power_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to their scan twins, same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind vt]} continue
  if {![dict exists $scan_map $kind]} continue
  set twin [$db findMaster "[dict get $scan_map $kind]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# only the reset synchronisers' stages may stay without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name] || [string match DFFASRHQN* $master_name]} continue
  error "[$inst getName] ($master_name) has no scan twin"
}

global_connect

write_db $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def

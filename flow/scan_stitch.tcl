source flow/load.tcl
read_db $out_dir/global_place.odb
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# the port whose clock reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "no clock source for [[$iterm getInst] getName]"
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
}

# scan flops as units, a synchroniser's two stages staying together
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match *sync_second* $name]} continue
  set members [list $inst]
  if {[string match *sync_first* $name]} {
    set second [$block findInst [string map {sync_first sync_second} $name]]
    if {$second eq "NULL"} {
      error "$name has no second stage"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y [clock_source [$inst findITerm CLK]] $members]
}
set flop_count 0
foreach unit $units {
  incr flop_count [llength [lindex $unit 3]]
}

# chains are strips of equal flop count from west to east
set chain_flops [expr {double($flop_count) / $scan_chains}]
set strips [lrepeat $scan_chains {}]
set taken 0
foreach unit [lsort -integer -index 0 $units] {
  set chain [expr {min($scan_chains - 1, int($taken / $chain_flops))}]
  lset strips $chain [concat [lindex $strips $chain] [list $unit]]
  incr taken [llength [lindex $unit 3]]
}

# within a strip, fabric flops first, then rows of 10 um walked in alternate directions
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
proc walk_key {unit} {
  global band
  lassign $unit x y domain
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  list [expr {$domain eq "hclk" ? 0 : 1}] $row $along
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $lockup_latch]
set output_buffer [$db findMaster $scan_out_buffer]
set report [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lsort -command {apply {{a b} {
    set ka [walk_key $a]
    set kb [walk_key $b]
    foreach p $ka q $kb {
      if {$p != $q} { return [expr {$p < $q ? -1 : 1}] }
    }
    return 0
  }}} [lindex $strips $chain]]

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set previous_inst ""
  set length 0
  set domains {}
  foreach unit $ordered {
    set domain [lindex $unit 2]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # a latch open on the low phase of the launching clock holds the last bit of that domain until the other clock
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
    }
    foreach inst [lindex $unit 3] {
      connect_pin [$inst findITerm SI] $previous_net
      set previous_net [output_net $inst QN]
      set previous_inst $inst
      incr length
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set previous_domain $domain
  }

  # a buffer from the chain's last output replaces the constant on the scan output, with the tie cells and buffers
  # that made it
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net $port_net
  while {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    set loads [expr {[llength [$net getITerms]] - [llength $drivers] + [llength [$net getBTerms]]}]
    if {[llength $drivers] != 1 || ($net ne $port_net && $loads > 1)} break
    set cell [lindex $drivers 0]
    set master_name [[$cell getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master_name]} {
      error "scan_out\[$chain\] is driven by $master_name"
    }
    set next [expr {[string match BUF* $master_name] ? [[$cell findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $cell
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
  if {[llength [$port_net getITerms]] != 0} {
    error "scan_out\[$chain\] still has a driver"
  }
  set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain flops $length domains [join $domains ,] last [$previous_inst getName]"
}
close $report

set lengths {}
set chains [open $out_dir/scan_chains.txt]
foreach line [split [string trim [read $chains]] \n] {
  lappend lengths [lindex $line 3]
}
close $chains
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "chains of $shortest to $longest flops"
}
puts "scan chains: $shortest to $longest flops"

global_connect

# with the scan inputs joined, every endpoint has a constraint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

write_db $out_dir/scan_stitch.odb
write_def $out_dir/scan_stitch.def

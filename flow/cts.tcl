set corners {SS FF}
source flow/load_corners.tcl
read_db $out_dir/place.odb
source flow/constraints.tcl
source flow/stage_report.tcl
source flow/repair.tcl

set block [ord::get_db_block]

# memory clock gates off the tree
# Each memory clock pin is driven by a clock gate of its own (release 1.3). The tree builder would treat each gate as a
# sink of the register tree and the memory would then be clocked a gate's delay after the registers, so the gates
# are taken off the clock net here and put back after the tree, one level above the register leaves.
set clock_net [[$block findBTerm clk] getNet]
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set memory_pins 0
  set other_pins 0
  foreach load [$gated_net getITerms] {
    if {$load eq [$inst findITerm GCLK]} continue
    if {[[[$load getInst] getMaster] isBlock]} {
      incr memory_pins
    } else {
      incr other_pins
    }
  }
  if {$memory_pins > 0 && $other_pins == 0} {
    lappend memory_gates $inst
  }
}
foreach inst $memory_gates {
  [$inst findITerm CLK] disconnect
}
puts "memory clock gates taken off the tree: [llength $memory_gates]"

# trees of both clocks
# The skew limit keeps the port registers well inside the 30 ps about the mean arrival that sign-off allows them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set max_skew 25
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -max_skew $max_skew
repair_clock_nets

# memory clock gates one level above the leaves
# Each memory clock pin loads 25 fF, twice a leaf of 30 flops, so it never hangs on a register leaf. A memory's
# gates take the net that feeds the ungated leaf buffer nearest its pins, and each stands at its own pin, so that
# the gates and the leaf buffers are at the same depth and the memory is clocked with the registers. The gates are
# sized for the pin's load.

# whether a buffer hangs on the clock port through buffers alone, with no clock gate ahead of it
proc ungated {inst clock_net} {
  set net [[$inst findITerm A] getNet]
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# leaf buffers of the clock's tree
proc leaf_buffers {clock_net} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    foreach iterm [$output getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {[ungated $inst $clock_net]} {
          lappend leaves $inst
        }
        break
      }
    }
  }
  return $leaves
}

set db [ord::get_db]
set memory_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set leaves [leaf_buffers $clock_net]

# the gates of each memory, and its clock pins
set gates_of [dict create]
set pins_of [dict create]
foreach gate $memory_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set memory [$iterm getInst]
    dict lappend gates_of $memory [list $gate $iterm]
    dict lappend pins_of $memory $iterm
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Both gates of a two-port memory take one feeding net, so its write and read clocks differ only by the two gates'
# delays, as they did when both pins shared a leaf.
dict for {memory gates} $gates_of {
  set xs {}
  set ys {}
  foreach iterm [dict get $pins_of $memory] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set memory_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set memory_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  foreach pair $gates {
    lassign $pair gate iterm
    lassign [pin_centre $iterm] pin_x pin_y
    $gate swapMaster $memory_gate_master
    [$gate findITerm CLK] connect $feed
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts "[$gate getName] ([$memory getName] [[$iterm getMTerm] getName]): fed from [$feed getName] beside\
 [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
  }
}
global_connect
detailed_placement

source flow/post_cts.tcl
estimate_parasitics -placement
write_stage_report cts_tree

# repair behind the tree
repair_setup_and_hold
detailed_placement
check_placement

estimate_parasitics -placement
write_stage_report cts

write_db $out_dir/cts.odb

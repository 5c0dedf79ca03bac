set corners {SS FF}
source flow/load_corners.tcl
read_db $out_dir/place.odb
source flow/constraints.tcl
source flow/stage_report.tcl
source flow/repair.tcl

set block [ord::get_db_block]

# memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, clocked well before the registers that
# read them, so they are taken off the clock net here and put back on the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# trees of both clocks
# The skew limit keeps the port registers well inside the 30 ps about the mean arrival that sign-off allows them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set max_skew 25
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -max_skew $max_skew
repair_clock_nets

# memory clock pins on buffers of their own
# Each clock pin of the memories loads 25 fF, so one memory on a register leaf slowed that leaf by 70 ps. A buffer
# for each memory, fed from the net that feeds the nearest leaf buffer, keeps the memory at the registers' depth
# of the tree.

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
set memory_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set leaves [leaf_buffers $clock_net]
set memory_pins [dict create]
foreach iterm $memory_clock_pins {
  dict lappend memory_pins [$iterm getInst] $iterm
}
dict for {memory pins} $memory_pins {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  regsub -all {[^A-Za-z0-9]+} [$memory getName] _ name
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$memory getName]: fed beside [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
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

# The delay cells are barred from ordinary use, but one HB4xp67 holds a path as long as three BUFx2 do, so hold
# repair takes them. That cut the broadcast inputs' hold buffers, which crowded the west column, to one a bit.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair would swap the spare flops to RVT, so they are held around it. They are freed after it, because the tree
# builder stops on a flop that is marked do-not-touch.
proc hold_spare_flops {hold} {
  set flops [get_cells -quiet spare_*_sdfh_*]
  if {[llength $flops] == 0} return
  if {$hold} {
    set_dont_touch $flops
  } else {
    unset_dont_touch $flops
  }
}

# setup, then hold, in every scene of both modes
proc repair_setup_and_hold {} {
  global setup_margin hold_margin hold_cells
  hold_spare_flops 1
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  hold_spare_flops 0
}

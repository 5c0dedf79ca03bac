# timing behind the built tree, port budgets from the mean clock arrival
set ::clock_tree_built 1
source flow/constraints.tcl

# Shift mode times the two clocks together, in phase, so the paths between them get hold repair in that mode too.
set shift_sdc constraints/charoite.shift.sdc
read_constraints $shift_sdc shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [concat [corner_libs $corner] $macro_libs]
}

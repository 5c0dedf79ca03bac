# timing behind the built tree, port budgets from the mean clock arrival
set ::clock_tree_built 1
source flow/constraints.tcl

# The constraints of one mode as the routed layout resolves them, for the hand-off. The committed SDC counts port
# budgets from the mean clock arrival through a procedure of the sign-off installation, which the chip team does not
# have, so the written SDC carries the reference pins that the procedure chose, with all three corners loaded.
set corners {SS TT FF}
source flow/load_corners.tcl
read_db $::env(DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)

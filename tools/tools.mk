SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_init -threads 8
SIMULATOR = poppy sim --timescale 1ns/1ps
EQUIVALENCE = tools/equivalence.sh
VIEWS_HOOK = tools/views.tcl

# Tree figures of a finished tree stage, in a session of their own (run from the run folder)
source flow/top/corners.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/4_cts.odb ""
source [file dirname [info script]]/tree_figures.tcl

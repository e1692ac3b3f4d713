# Liberty timing abstract of the routed block at one corner

set ::clock_tree_built 1
source $::env(BGE_ROOT)/flow/handoff_load.tcl

# The clock ports are ideal edges, so the model holds the tree's insertion and no source latency
set_clock_latency -source 0 [all_clocks]

# Nothing may be timed ahead of the model, for the reason above
write_timing_model -library_name dordogne_bge_$::env(HANDOFF_CORNER) -cell_name dordogne_bge $::env(HANDOFF_OUT)
report_checks -path_delay min_max -group_path_count 1 -format end

# Flow constraints: the functional mode with scan_en left free, so that shift paths get hold repair
set ::scan_enable_free 1
source $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc

# The kit's fanout limit, which sign-off holds every net to, for repair
set_max_fanout 8 [current_design]

# Port budgets against the built tree, the trees' balance, then setup and hold repair
# SDC_FILE is unset at this stage, so the constraints are found from BGE_ROOT.
set ::clock_tree_built 1
source $::env(BGE_ROOT)/flow/dordogne_bge_flow.sdc
estimate_parasitics -placement

source $::env(BGE_ROOT)/flow/clock_balance.tcl
detailed_placement

if {![info exists ::env(BGE_CTS_REPAIR)] || $::env(BGE_CTS_REPAIR)} {
    repair_timing_helper
}
detailed_placement
check_placement -verbose

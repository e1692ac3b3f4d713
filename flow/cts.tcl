# Clock tree stage, in place of the stock one: the planned trunk, regional
# gates and trees (flow/cts_trunk.tcl, flow/clock_tree.tcl), their balance
# (flow/clock_balance.tcl, from flow/post_cts.tcl), then timing repair. The
# stock tree builder is not run: every clock buffer is planned.
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(BGE_ROOT)/flow/cts_trunk.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source $::env(BGE_ROOT)/flow/post_cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

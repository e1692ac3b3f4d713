# ORFS settings for dordogne_bge on ihp-sg13g2

export BGE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BGE_RTL ?= $(BGE_ROOT)/rtl
export BGE_FLOW = $(BGE_ROOT)/flow

export DESIGN_NAME = dordogne_bge
export DESIGN_NICKNAME = dordogne_bge
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(BGE_RTL)/*.sv))
export SDC_FILE = $(BGE_FLOW)/dordogne_bge_flow.sdc

# SRAM views, in every corner list
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis maps against the slow corner, where the 8.4 ns period binds
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# Booth partial products and Brent-Kung adders in place of the stock
# Kogge-Stone map: 67,000 cells without buffers against 74,400
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8400

# The seed tables and the RLS microcode are ROMs, mapped to logic
export SYNTH_MEMORY_MAX_BITS = 16384
export VERILOG_TOP_PARAMS ?=

# Floorplan: outline and macro places come from flow/floorplan.py
export BGE_FLOORPLAN = $(WORK_HOME)/floorplan/$(or $(FLOW_VARIANT),base)
-include $(BGE_FLOORPLAN)/floorplan.mk
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(BGE_FLOW)/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(BGE_FLOW)/place_macros.tcl
export POST_FLOORPLAN_TCL = $(BGE_FLOW)/scan_replace.tcl
export MAKE_TRACKS = $(BGE_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(BGE_FLOW)/fastroute.tcl
export PDN_TCL = $(BGE_FLOW)/pdn.tcl

# Estimates with the sign-off extraction's cut resistances and capacitance
# spread, and the sign-off's reference rules for the flow's own extraction
export LAYER_PARASITICS_FILE = $(BGE_FLOW)/set_rc.tcl
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Repair holds every net 20% inside the Liberty's slew and capacitance limits,
# which sign-off judges, and the flow SDC sets the kit's fanout limit of 8
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement
# The RLS engine needs most of the middle row, while the lanes' bands stay
# near a third full. At 0.60 the engine spilled into the lanes 0 and 1 channel
# and its nets crossed the bank rows (route-1).
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(BGE_FLOW)/scan_stitch.tcl
export HOLD_SLACK_MARGIN = 0.05

# Clock tree: the kit's fanout limit of 8 binds the leaves, and the root needs a buffer distance
# The trunk and the regional gates are placed by script, and the tree builder
# only builds the leaf trees below them. 400 um between leaf buffers gave the
# lowest insertion of 100 to 700 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = $(BGE_FLOW)/cts_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BGE_FLOW)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# Signals stay on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5


# Routing and finishing, kept apart so that their changes start at global route
include $(BGE_FLOW)/route.mk

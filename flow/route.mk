# ORFS settings from global route to GDS

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BGE_FLOW)/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0

# Finishing
# Plain fill cells only: the kit's decap cells break rule M1.b beside some cells.
# Metal density fill is left to the chip, so USE_FILL stays off.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 0

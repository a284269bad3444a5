# Floorplan settings

export TARGET_UTILIZATION = 0.56
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl

# Placement settings

export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

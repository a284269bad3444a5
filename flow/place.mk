# Placement settings

export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# Port buffers, fixed beside their pins before global placement instead of the flow's free ones
export PRE_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
export DONT_BUFFER_PORTS = 1

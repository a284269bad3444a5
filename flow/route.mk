# Routing and final report settings

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/route.tcl
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl

# Floorplan settings

# Outline, frozen at RTL freeze
# The specification derives it under Area and outline: the synthesized cells with their scan twins and the ten macros
# fill 56% of the core, 1.5 times as tall as wide, with whole rows and sites, and a margin of 1.296 um (24 sites) west
# and east and 2.16 um (eight rows) south and north. No later netlist moves it.
export DIE_AREA = 0 0 133.056 198.720
export CORE_AREA = 1.296 2.160 131.760 196.560

export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl

# Implementation constraints

# Mode pins
# Hold the clock mux on clk. Shift paths share the tree behind the mux, so their hold is repaired under clk with scan_en left free.
set_case_analysis 0 [get_ports test_mode]

source constraints/core_clock.sdc

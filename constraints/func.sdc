# Functional mode constraints

# Mode pins
# Hold the clock mux on clk, since the functional mode never runs the shift clock.
set_case_analysis 0 [get_ports test_mode]
# Keep the scan multiplexers on functional data.
set_case_analysis 0 [get_ports scan_en]
# Keep the memory BIST idle.
set_case_analysis 0 [get_ports bist_en]

source constraints/core_clock.sdc

# Memory BIST mode constraints

# Mode pins
# Hold the clock mux on clk, since BIST runs at the core clock.
set_case_analysis 0 [get_ports test_mode]
# Keep the scan multiplexers on functional data.
set_case_analysis 0 [get_ports scan_en]
# Run the memory BIST.
set_case_analysis 1 [get_ports bist_en]

source constraints/core_clock.sdc

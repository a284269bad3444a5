# Implementation constraints

# Mode pins
# Hold the clock mux on clk. Shift paths share the tree behind the mux, so their hold is repaired under clk with scan_en left free.
set_case_analysis 0 [get_ports test_mode]

source constraints/core_clock.sdc

# Fanout limit for repair
# Broadcast nets of 60 to 95 loads behind one placement buffer read up to 20% more slew on extracted wires than the
# flow estimated on global routing (run R6). Repair splits every net above this fanout.
set_max_fanout 24 [current_design]

# Implementation constraints

# Mode pins
# test_mode and scan_en are left free, and the core clock passes the clock mux on its clk input either way. Under case
# analysis the flow computed no slew on test_mode's nets and repaired none, and buffer_ports skipped the port: run R12
# left the mux's select inverter at the test_mode pin, 91 um from the mux, at 333.7 ps of slew at SS against 320 ps,
# which sign-off reads. Shift paths share the tree behind the mux, so their hold is repaired under clk.

source constraints/core_clock.sdc

# Fanout limit for repair
# Broadcast nets of 60 to 95 loads behind one placement buffer read up to 20% more slew on extracted wires than the
# flow estimated on global routing (run R6). Repair splits every net above this fanout.
set_max_fanout 24 [current_design]

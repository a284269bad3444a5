# Scan shift mode constraints

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode pins
# Select the shift clock at the clock mux.
set_case_analysis 1 [get_ports test_mode]
# Shift through the scan multiplexers.
set_case_analysis 1 [get_ports scan_en]
# Keep the memory BIST idle.
set_case_analysis 0 [get_ports bist_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_arrival [at_mean_arrival scan_clk]

# Every port against the shift clock
set shift_inputs [get_ports {scan_in[*] idx_valid idx_data[*] done_valid done_wave[*] wave_ready tri_ready}]
set_input_delay {*}$shift_arrival -max 4000 $shift_inputs
set_input_delay {*}$shift_arrival -min 0 $shift_inputs
set_output_delay {*}$shift_arrival -max 4000 [all_outputs]
set_output_delay {*}$shift_arrival -min 0 [all_outputs]

# Reset
# rst_n is asynchronous and enters the two-flop synchronizer, so it is bounded to one core cycle instead of a budget.
source constraints/core_period.sdc
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

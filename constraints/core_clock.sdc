# Core clock and its port budgets

# Core clock
source constraints/core_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set core_arrival [at_mean_arrival clk]

# Index and configuration link, west
set index_inputs [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core_arrival -max 500 $index_inputs
set_input_delay {*}$core_arrival -min 0 $index_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports idx_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports idx_ready]

# Completion link, north
set done_inputs [get_ports {done_valid done_wave[*]}]
set_input_delay {*}$core_arrival -max 500 $done_inputs
set_input_delay {*}$core_arrival -min 0 $done_inputs

# Wave link, east
set wave_outputs [get_ports {wave_valid wave_data[*]}]
set_output_delay {*}$core_arrival -max 560 $wave_outputs
set_output_delay {*}$core_arrival -min 0 $wave_outputs
set_input_delay {*}$core_arrival -max 560 [get_ports wave_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports wave_ready]

# Triangle link, south
set triangle_outputs [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core_arrival -max 625 $triangle_outputs
set_output_delay {*}$core_arrival -min 0 $triangle_outputs
set_input_delay {*}$core_arrival -max 625 [get_ports tri_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports tri_ready]

# Test and status, north
set test_inputs [get_ports {scan_en bist_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 500 $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs
set status_outputs [get_ports {bist_done bist_fail irq_error scan_out[*]}]
set_output_delay {*}$core_arrival -max 500 $status_outputs
set_output_delay {*}$core_arrival -min 0 $status_outputs

# Reset
# rst_n is asynchronous and enters the two-flop synchronizer, so it is bounded to one cycle instead of a budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Addax-VWP limits of the 850 MHz speed grade, from the specification
# The same layout is also held to the 800 MHz limits of addax_vwp.limits.toml.

kind = "block"
kit = "asap7"

# planned size, as a ceiling: the estimate is about 50,000 placed cells
cells = 100000

# 3% at 1.25 times virus power; static drop scales with current,
# so the simulated virus power is held to 3% / 1.25
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, power from the bumps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and IR at the power-virus workload, with the bench's core clock at the
# 850 MHz period; macro power at one access a cycle, the specification's
# 800 MHz figures scaled to 850 MHz
[power]
workload = "test=virus +period_ns=1.176"
macro_mw.fakeram_256x64 = 3.1875
macro_mw.fakeram7_64x256 = 5.3125
macro_mw.fakeram7_64x28 = 1.0625

# asynchronous reset input into its synchronizer
[timing]
max_delay_ns = 1.176

# core clock of the speed grade, 850 MHz, functional and memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

# scan shift clock, own port, active only in shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets as at 800 MHz, in ns: the partners' own paths do not shrink with this block's clock

# waves, east edge
[[timing.port]]
name = ["wave_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# triangles, south edge
[[timing.port]]
name = ["tri_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# index and configuration (west), completion, test and status (north)
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained rate of four indices a cycle, measured by the testbench
[[goal]]
figure = "bench_indices_per_kcycle"
min = 4000

# consecutive short draws share waves: 64 draws of one triangle of three new
# indices, offered one group a cycle with their 64 descriptors loaded first, fill at
# most 7 waves, measured by the testbench
[[goal]]
figure = "bench_short_draw_waves"
max = 7

# latency from a wave's last index at the input to its first output beat (a
# state beat or the header), at most 8 cycles without backpressure, including
# the pending-batch SRAM; the worst over the waves of the short-draw stream of
# bench_short_draw_waves, in which every partner is ready and no port applies
# backpressure, measured by the testbench
[[goal]]
figure = "bench_short_draw_latency"
max = 8

# outline at 56% utilization of the synthesized cells with their scan twins
# and the ten macros, 1.5:1, long edges west and east; release 1.1's outline
# is 131.22 x 196.56 um (25,793 um2), and the bounds take the outline that 56%
# gives after the change in which consecutive draws share a wave, which may
# grow the synthesized cells by up to about 4%
[[goal]]
figure = "die_area_um2"
min = 25530
max = 26600

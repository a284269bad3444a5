# Hold repair under the shift mode's constraints
#
# The tree stage repairs setup and hold under the flow's constraints, which time the core clock with scan_en left
# free, so the scan paths get their hold repair there. The shift mode also moves every port's budget onto scan_clk,
# whose mean arrival lies later than clk's behind the clock mux, and one port path missed hold at FF by 1.5 ps in
# run R2. Reading the shift constraints into the tree stage's session after the functional ones stopped STA, so this
# step is a session of its own: the built tree, the shift constraints, and hold repair at both corners.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the shift constraints on the built tree, so that the port budgets count from the mean arrival of scan_clk
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

puts "Shift hold: before repair"
report_worst_slack -min
report_tns -min
set before [llength [get_cells -hierarchical *]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "Shift hold: [expr {[llength [get_cells -hierarchical *]] - $before}] cells added"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Shift hold: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb

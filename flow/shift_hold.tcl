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
# scan_en is left free: OpenROAD's STA passes no clock edge through a clock gate whose test enable is held at 1, so
# with scan_en held every register behind a clock gate would be unclocked here, while sign-off times them, and the
# mean arrival would fall on another register (20 ps later at FF in run R6). With scan_en free the gates pass the
# clock, and scan and data inputs are both timed, which only adds paths.
set constraints [read [open $::env(SHIFT_SDC)]]
set held {set_case_analysis 1 [get_ports scan_en]}
if {[string first $held $constraints] < 0} {
  error "shift hold: the shift constraints have no line '$held'"
}
set copy [open $::env(RESULTS_DIR)/4_2_shift.sdc w]
puts $copy [string map [list $held "# scan_en left free for the flow's timing"] $constraints]
close $copy
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/4_2_shift.sdc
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

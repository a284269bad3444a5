# Timing ECO, first session: repair under the functional constraints on extracted wires
#
# The routed database is timed on the extracted parasitics of its own sign-off run. The clock tree's branches are
# balanced to a target skew (flow/skew_balance.tcl). Slew and capacitance are then repaired to 10% under the limits,
# setup to a margin above the sign-off margin of 15 ps, and hold to a margin above the sign-off margin of 5 ps at both
# corners (specification, Closure): on run R7's layout a margin of 6 ps left 1.1 ps at sign-off, since the new clock
# nets of the branch balance are timed unextracted here. Only new and resized cells move. The cells that changed, and
# those whose clock input net changed, are listed for the second session, which repairs hold under the shift
# constraints and routes.

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

foreach {corner process} {slow SS fast FF} {
  set spef $::env(ECO_PARASITICS)/$process.spef
  if {![file isfile $spef]} {
    error "timing ECO: no extracted parasitics $spef"
  }
  read_spef -corner $corner $spef
}
puts "Timing ECO: functional constraints, before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master before the repair
source [file join [file dirname [info script]] eco_route.tcl]
set masters [eco_masters]

# Take the fill out of the rows, so that new cells find room
remove_fillers

# Balance the tree's branches first, since hold and setup follow the clock arrivals
source [file join [file dirname [info script]] skew_balance.tcl]
set skew_cells [skew_balance $::env(ECO_SKEW_TARGET)]

# Split the nets whose extracted wires give a load more than 5% under the slew limit's 320 ps
source [file join [file dirname [info script]] slew_split.tcl]
lappend skew_cells {*}[slew_split 320 5 16 BUFx4f_ASAP7_75t_L]

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Move only new and resized cells
set changed [lsort -unique [concat [eco_place_changed $masters] $skew_cells]]
puts "Timing ECO: [llength $changed] new or resized cells under the functional constraints"
puts "Timing ECO: functional constraints, after repair (rerouted nets keep their old parasitics until routed)"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set list [open $::env(RESULTS_DIR)/6_0_changed.txt w]
puts $list [join $changed "\n"]
close $list
orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
puts [format "Timing ECO: first session %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

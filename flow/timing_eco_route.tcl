# Timing ECO, second session: hold under the shift constraints, then routing of the changed nets
#
# The shift mode counts every port budget from the mean arrival of scan_clk, so its port paths have less hold slack
# than under the functional constraints, and its constraints cannot be read into the first session. This session
# reads them alone on the repaired database, repairs hold to the same margin, and then routes only the nets of the
# cells that either session added or resized.

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_repaired.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# One corner is loaded (CORNERS=fast on the run's command line): with two, the shift budgets' mean arrival of
# scan_clk mixed the corners, and this session read 13 ps of hold on a port path that sign-off read at 0 ps at FF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}
# Read the shift constraints with scan_en left free
# OpenROAD's STA passes no clock edge through a clock gate whose test enable is held at 1, so with scan_en held at 1
# every register behind a clock gate is unclocked here, while sign-off times them. The mean arrival of scan_clk then
# fell on another register, 20 ps later at FF, and this session read 13 ps of hold on a port path that sign-off read
# at 0 ps. With scan_en free the gates pass the clock, and scan and data inputs are both timed, which only adds
# paths. The port budgets also count from the register that sign-off chose, taken from its effective constraints.
set effective [read [open $::env(ECO_PARASITICS)/../timing/shift/FF/effective.sdc]]
if {![regexp {set_input_delay [^\n]*-clock \[get_clocks \{scan_clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} \
    $effective -> reference]} {
  error "timing ECO: no reference pin for scan_clk in sign-off's effective shift constraints"
}
puts "Timing ECO: shift budgets count from $reference, as in sign-off"
set constraints [read [open $::env(ECO_SHIFT_SDC)]]
foreach {call replacement} [list {set shift_arrival [at_mean_arrival scan_clk]} \
    "set shift_arrival \[list -clock scan_clk -reference_pin \[get_pins {$reference}\]\]" \
    {set_case_analysis 1 [get_ports scan_en]} {# scan_en left free in the timing ECO}] {
  if {[string first $call $constraints] < 0} {
    error "timing ECO: the shift constraints have no line '$call'"
  }
  set constraints [string map [list $call $replacement] $constraints]
}
set copy [open $::env(RESULTS_DIR)/6_0_shift.sdc w]
puts $copy $constraints
close $copy
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_0_shift.sdc
set_propagated_clock [all_clocks]
puts "Timing ECO: shift constraints, before repair"
report_worst_slack -min

set changed [split [string trim [read [open $::env(RESULTS_DIR)/6_0_changed.txt]]] "\n"]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Create the first session's new nets again inside the incremental global route
# Global routing only takes up nets that it knows or that appear in its own session, and the first session's new
# nets, which have no wires, were left without guides and unrouted (10 of them in the first try on run R6), also
# when one of their pins was reconnected. Each such net is destroyed and created again under its own name, with
# the same pins.
set marked 0
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set net_name [$net getName]
    set type [$net getSigType]
    set pins [$net getITerms]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $net_name]
    $net setSigType $type
    foreach pin $pins {
      $pin connect $net
    }
    incr marked
  }
}
puts "Timing ECO: $marked new nets of the first session created again for global routing"
source [file join [file dirname [info script]] eco_route.tcl]
set masters [eco_masters]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set added [eco_place_changed $masters]
lappend changed {*}$added
puts "Timing ECO: [llength $added] new or resized cells under the shift constraints"
puts "Timing ECO: shift constraints, after repair"
report_worst_slack -min
set changed [lsort -unique $changed]

# Collect the nets of every new or resized cell of both sessions
set reroute {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "timing ECO: changed cell $name is missing"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

# Take the wires off those nets alone, and route them
eco_destroy_wires [dict values $reroute]
puts "Timing ECO: [dict size $reroute] nets to route again"
global_route -end_incremental
lassign [eco_detailed_route $reroute $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt "Timing ECO"] reroute attempt blocked_nets
puts "Timing ECO: rerouted [dict size $reroute] nets, $blocked_nets of them for a pin without access point,\
  in $attempt detailed routing runs"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set status [open /proc/self/status]
regexp {VmHWM:\s+([0-9]+) kB} [read $status] -> peak
close $status
puts [format "Timing ECO: second session %.1f minutes, peak memory %.1f GB" [expr {([clock seconds] - $start) / 60.0}] \
  [expr {$peak / 1048576.0}]]

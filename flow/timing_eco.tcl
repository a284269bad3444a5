# Timing ECO on the routed database

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Read the sign-off run's extracted parasitics
# The flow's own estimate saw neither miss: the slew at FF and the shift hold path appear only on extracted wires.
foreach {corner process} {slow SS fast FF} {
  set spef $::env(ECO_PARASITICS)/$process.spef
  if {![file isfile $spef]} {
    error "timing ECO: no extracted parasitics $spef"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Note each cell's master before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Take the fill out of the rows
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair slew at both corners
repair_design -slew_margin 3 -verbose

# Delay the one port path that misses hold in the shift mode
# The flow repairs hold under clk alone. In the shift mode the port budgets count from the mean arrival of
# scan_clk, and done_wave[4] missed hold into u_retire/report_wave[4] by 1.5 ps at FF (sign-off's shift timing).
# Reading the shift constraints into this session crashes STA on the functional constraints' reference pins, so
# the path gets a buffer by name.
set hold_pin [sta::find_pin {u_retire/report_wave[4]$_DFF_P_/D}]
if {$hold_pin eq ""} {
  error "timing ECO: no pin u_retire/report_wave\[4\]\$_DFF_P_/D"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $hold_pin] -buffer_name eco_hold_done_wave_4 \
  -net_name eco_hold_done_wave_4

# Move only new and resized cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
puts "Timing ECO: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

# Take the wires off those nets alone
# Every other net keeps its wires, and the detailed router leaves them in place.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict values $reroute]
puts "Timing ECO: [dict size $reroute] nets to route again"
global_route -end_incremental

# Take the clock tree's spacing rule off the untouched nets while routing
# Read back from a routed database, the taper vias and patches at the pins of a net with a non-default rule are
# checked at the rule's double spacing, and the router flags about one spacing violation per clock pin that it does
# not repair (run R4). The rules keep the default width, so the existing clock wires stay exactly as they are.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $reroute [$net getName]]} {
    dict set rules [$net getName] [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "Timing ECO: spacing rule off [dict size $rules] untouched clock nets while routing"

# Route, and reroute the nets that the router finds without a pin access point
# On a routed block the router can stop with DRT-1231 on an untouched net whose pin has no access point left. That
# net's wires are then destroyed too, with its spacing rule back, and routing runs again.
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -drc_report_iter_step 1]
set blocked_nets 0
for {set attempt 1} {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {incr attempt} {
  if {$message ne "DRT-1231" || $attempt == 5} {
    error "timing ECO: detailed routing stopped with $message on attempt $attempt"
  }
  set blocked {}
  foreach line [split $route_log "\n"] {
    if {![string match {*DRT-1231*} $line]} {
      continue
    }
    foreach word [split $line] {
      set word [string trim $word {.,;:()'"}]
      set net [$block findNet $word]
      if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        lappend blocked $net
      }
    }
  }
  if {$blocked eq {}} {
    error "timing ECO: detailed routing stopped with DRT-1231 on no net that is not already rerouted"
  }
  foreach net $blocked {
    if {[dict exists $rules [$net getName]]} {
      $net setNonDefaultRule [lindex [dict get $rules [$net getName]] 1]
      dict unset rules [$net getName]
    }
    puts "Timing ECO: [$net getName] has a pin without access point, routing it again"
  }
  destroy_wires $blocked
  incr blocked_nets [llength $blocked]
}

# Give the clock nets their spacing rule back
dict for {name rule} $rules {
  [lindex $rule 0] setNonDefaultRule [lindex $rule 1]
}

# Check that the router finished clean and every rerouted net has wires
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  error "timing ECO: $violations routing violations remain"
}
set unrouted 0
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts "Timing ECO: $name has no wires after routing"
    incr unrouted
  }
}
if {$unrouted != 0} {
  error "timing ECO: $unrouted rerouted nets have no wires"
}
puts "Timing ECO: rerouted [dict size $reroute] nets, $blocked_nets of them for a pin without access point,\
  in $attempt detailed routing runs"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the result at both corners on its own extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
foreach corner {slow fast} {
  puts "Timing ECO: after routing, $corner corner"
  puts [format "worst slack max %.2f" [worst_slack -max -corner $corner]]
  puts [format "worst slack min %.2f" [worst_slack -min -corner $corner]]
  report_check_types -max_slew -violators -corner $corner
}
puts "Timing ECO: [sta::max_slew_violation_count] pins over the slew limit"

# Report run time and peak memory
set status [open /proc/self/status]
regexp {VmHWM:\s+([0-9]+) kB} [read $status] -> peak
close $status
puts [format "Timing ECO: %.1f minutes, peak memory %.1f GB" [expr {([clock seconds] - $start) / 60.0}] \
  [expr {$peak / 1048576.0}]]

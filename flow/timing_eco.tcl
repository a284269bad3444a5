# Timing ECO on the routed database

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

# Route the changed nets again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

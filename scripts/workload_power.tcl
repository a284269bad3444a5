# Workload power at the typical corner

fconfigure stdout -buffering line

proc stop {message} {
  puts "workload power: $message"
  exit 1
}

# Write the routed database as a netlist
if {[info exists ::env(POWER_ODB)]} {
  if {![file isfile $::env(POWER_ODB)]} {
    stop "no database $::env(POWER_ODB)"
  }
  read_db $::env(POWER_ODB)
  write_verilog $::env(POWER_NETLIST)
  puts "workload power: wrote $::env(POWER_NETLIST)"
  exit 0
}

# Read the typical Liberty of each flavour in use and of the macros
if {[info exists ::env(FLOW_HOME)]} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
}
# The kit's timing groups on output pins only draw warning 1212.
suppress_msg 1212
define_corners typical
foreach flavour $::env(POWER_FLAVOURS) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      stop "expected one typical $group $flavour Liberty file in $libraries, found [llength $found]"
    }
    read_liberty -corner typical [lindex $found 0]
  }
}
foreach macro $::env(POWER_MACROS) {
  if {![file isfile $libraries/$macro.lib]} {
    stop "no Liberty file $libraries/$macro.lib"
  }
  read_liberty -corner typical $libraries/$macro.lib
}

# Link the netlist
read_verilog $::env(POWER_NETLIST)
link_design addax_vwp

# Constrain the built clock tree for the functional mode
# The constraints count port budgets from the tree's mean arrival once this flag is set.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
puts [format "workload power: clock clk period %.1f ps" [get_property [get_clocks clk] period]]

# Read the extracted parasitics for the corner
read_spef -corner typical $::env(POWER_SPEF)
set unannotated_report $::env(POWER_WORK)/$::env(POWER_RUN)_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated_report

# Count the drivers without parasitics that reach a load
# A name that cannot be looked up counts as loaded, so that no driver is passed over.
set report [open $unannotated_report]
set drivers 0
set loaded {}
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
close $report
puts "workload power: $drivers drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "workload power: loaded drivers without parasitics include [lrange $loaded 0 4]"
}

# Read the run's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "workload power: activity report begins"
report_activity_annotation
puts "workload power: activity report ends"

# Report the power by group
puts "workload power: power report begins"
report_power -digits 6
puts "workload power: power report ends"

# Setup endpoints by class at SS

fconfigure stdout -buffering line
proc stop {message} {
  puts "SETUP LISTING FAIL: $message"
  exit 1
}
foreach name {CLASSES_ODB CLASSES_PARASITICS CLASSES_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(CLASSES_MODE)
if {$mode ni {func bist}} {
  stop "no such mode $mode, only func and bist run the core clock"
}

# Read the slow corner
source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]
set libraries [kit_liberty SS]
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty file $library"
  }
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
if {![file isfile $::env(CLASSES_ODB)]} {
  stop "no database $::env(CLASSES_ODB)"
}
read_db $::env(CLASSES_ODB)

# Take extracted wires, or estimate them on a placed database before the tree
# With CLASSES_PARASITICS set to placement the clocks stay ideal, as the flow's placement sees them.
if {$::env(CLASSES_PARASITICS) eq "placement"} {
  source constraints/$mode.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated at placement, ideal clocks"
} else {
  set spef $::env(CLASSES_PARASITICS)/SS.spef
  if {![file isfile $spef]} {
    stop "no extracted parasitics $spef"
  }
  # Read the wires before the constraints, since the port budgets take their reference pin from the clock arrivals
  # that the constraints measure as they are read
  read_spef $spef
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set wires [file tail $spef]
}
sta::find_timing
set period [get_property [get_clocks clk] period]
puts [format "Mode %s at SS, clk period %.0f ps, %s" $mode $period $wires]

# Group the endpoints below the bound
# A class is the endpoint's name with its bit and entry indices and its bank number taken out.
set bound [expr {[info exists ::env(CLASSES_BOUND_PS)] ? $::env(CLASSES_BOUND_PS) : 60}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
set classes {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $endpoint {[*]} class
  regsub -all {_bank[0-9]+} $class {_bank*} class
  dict lappend classes $class [get_property $path slack]
}
if {[llength $paths] == 0} {
  puts [format "No endpoint within %.0f ps of its setup requirement" $bound]
} else {
  puts [format "%-64s %9s %9s" "class (endpoints within $bound ps)" endpoints "worst ps"]
  set rows {}
  dict for {class slacks} $classes {
    lappend rows [list $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
    puts [format "%-64s %9d %9.1f" {*}$row]
  }
}

# Report the worst paths
set worst [lrange [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2]
if {[llength $worst] == 0} {
  stop "no setup path on clk"
}
set slack [get_property [lindex $worst 0] slack]
puts [format "Worst setup slack %.1f ps; with every budget in ns, the period can shrink by it: %.1f MHz" $slack \
  [expr {1e6 / ($period - $slack)}]]
# Reporting invalidates the found paths, so their ends are taken first.
if {[info exists ::env(CLASSES_PATHS)] && $::env(CLASSES_PATHS)} {
  set ends [lmap path $worst {list [get_property $path startpoint] [get_property $path endpoint]}]
  foreach end $ends {
    report_checks -path_delay max -format full_clock_expanded -digits 1 -from [lindex $end 0] -to [lindex $end 1]
  }
}

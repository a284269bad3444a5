# Threshold-voltage swap on the routed database
#
# The low and regular Vt cells of the kit have the same pins and outline as their super-low Vt twins; only the
# implant layers differ. Swapping a cell on a slow path to its SLVT twin therefore needs no placement and no
# routing, and the extracted parasitics of the routed database stay valid. One script serves three roles:
#
#   VT_ROLE=select  At SS, under one mode's constraints, swap the cells of the paths below VT_TARGET_PS of setup
#                   slack, most needed first, until no path is below it, no candidate is left or SLVT would pass
#                   VT_SLVT_PCT of the cells. The cells in VT_EXCLUDE are never swapped. Adds to VT_SWAPS.
#   VT_ROLE=hold    At FF, under one mode's constraints, with the swaps of VT_SWAPS, find the hold paths below
#                   VT_HOLD_FLOOR_PS and add each swapped cell on them to VT_EXCLUDE.
#   VT_ROLE=slow    At FF, under one mode's constraints, with the swaps of VT_SWAPS and VT_SLOW_SWAPS, swap one
#                   low Vt cell on each hold path below VT_HOLD_FLOOR_PS to its regular Vt twin, the data cell
#                   nearest the endpoint whose worst setup slack at FF is at least VT_SLOW_SETUP_PS. Adds to
#                   VT_SLOW_SWAPS.
#   VT_ROLE=guard   At SS, under one mode's constraints, time the worst setup slack with VT_SWAPS and again with
#                   VT_SLOW_SWAPS added, and stop if the regular Vt swaps lowered it.
#   VT_ROLE=apply   In the flow's session, swap the cells of VT_SWAPS and VT_SLOW_SWAPS in the database that it
#                   loads.
#
# VT_SWAPS and VT_SLOW_SWAPS hold one line per cell: instance, old master, new master.
#
# Under the shift constraints scan_en is left free, as in the tree stage's shift hold repair (flow/shift_hold.tcl):
# OpenROAD's STA passes no rising clock edge through a clock gate whose test enable is held at 1, so with scan_en
# held 7,797 of the 9,079 registers of run R21 had no rising clock at FF, their hold went untimed here, and the port
# budgets counted from another register's clock arrival than sign-off's. With scan_en free the gates pass the
# clock, and scan and data inputs are both timed, which only adds paths.

fconfigure stdout -buffering line

proc vt_stop {message} {
  puts "VT SWAP FAIL: $message"
  exit 1
}

proc vt_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    vt_stop "$name is not set"
  }
  return $::env($name)
}

proc vt_read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# The SLVT twin of a low or regular Vt cell, or "" for any other cell
proc vt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> function]} {
    return ""
  }
  return ${function}_ASAP7_75t_SL
}

# The regular Vt twin of a low Vt cell, or "" for any other cell
proc vt_slow_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master_name -> function]} {
    return ""
  }
  return ${function}_ASAP7_75t_R
}

# Whether a master is one that the flow may not use
proc vt_dont_use {master_name} {
  foreach pattern [vt_setting VT_DONT_USE] {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Apply the swaps of a file to the loaded database
# Each line must name an instance that exists with its old master, and a master that the libraries have.
proc vt_apply {path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach line [vt_read_lines $path] {
    if {[llength $line] != 3} {
      vt_stop "line '$line' of $path does not give an instance, its master and the new master"
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      vt_stop "no instance $name, which $path swaps"
    }
    if {[[$inst getMaster] getName] ne $old} {
      vt_stop "$name is a [[$inst getMaster] getName], not the $old that $path swaps"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      vt_stop "no master $new for $name"
    }
    if {![$inst swapMaster $master]} {
      vt_stop "$name could not take master $new"
    }
    incr count
  }
  return $count
}

# Share of SLVT cells among the standard cells, fill, taps and tie cells left out as in the SLVT share check
proc vt_slvt_share {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

set role [vt_setting VT_ROLE]
if {$role eq "apply"} {
  # Flow session: the database and its constraints are loaded by the flow's own script
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_0_routed.odb 6_0_routed.sdc
  set swapped [vt_apply [vt_setting VT_SWAPS]]
  set slowed [vt_apply [vt_setting VT_SLOW_SWAPS]]
  puts [format "Vt swap: %d cells swapped to SLVT, %d to regular Vt, SLVT %.1f%% of the cells" $swapped $slowed \
    [vt_slvt_share]]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}
if {$role ni {select hold slow guard}} {
  vt_stop "no such role $role, only select, hold, slow, guard and apply"
}

# Read one corner, the routed database, its extracted parasitics and one mode's constraints
set corner [vt_setting VT_CORNER]
set mode [vt_setting VT_MODE]
set odb [vt_setting VT_ODB]
set spef [vt_setting VT_PARASITICS]/$corner.spef
if {$corner ni {SS FF}} {
  vt_stop "no such corner $corner, only SS and FF"
}
if {$mode ni {func shift bist}} {
  vt_stop "no such mode $mode"
}
source [file join [file dirname [file normalize [info script]]] .. scripts kit_liberty.tcl]
set libraries [kit_liberty $corner]
foreach path [list {*}$libraries $odb $spef constraints/$mode.sdc] {
  if {![file isfile $path]} {
    vt_stop "no file $path"
  }
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $odb
set swaps_file [vt_setting VT_SWAPS]
set exclude_file [vt_setting VT_EXCLUDE]
set applied [vt_apply $swaps_file]
# The guard times the regular Vt swaps only after a first timing without them
if {$role in {hold slow}} {
  incr applied [vt_apply [vt_setting VT_SLOW_SWAPS]]
}
# Read the wires before the constraints
# The port budgets take their reference pin from the clock arrivals that the constraints measure as they are read.
read_spef $spef
set ::clock_tree_built 1
set constraints_file constraints/$mode.sdc
if {$mode eq "shift"} {
  set held {set_case_analysis 1 [get_ports scan_en]}
  set channel [open $constraints_file]
  set constraints [read $channel]
  close $channel
  if {[string first $held $constraints] < 0} {
    vt_stop "the shift constraints have no line '$held'"
  }
  set constraints_file [file join [file dirname $swaps_file] shift_scan_en_free.sdc]
  set channel [open $constraints_file w]
  puts $channel [string map [list $held "# scan_en left free for this session's timing"] $constraints]
  close $channel
}
source $constraints_file
set_propagated_clock [all_clocks]
sta::find_timing
set period [get_property [get_clocks [expr {$mode eq "shift" ? "scan_clk" : "clk"}]] period]
puts [format "Vt swap %s: mode %s at %s, period %.0f ps, %d swaps of %s applied" $role $mode $corner $period $applied \
  [file tail $swaps_file]]

# The output pins of a path's data part: every cell after the last register or macro ahead of the endpoint, so that
# the launch clock is left out
proc vt_data_outputs {path_end} {
  # The path gives its pins from the endpoint back to the start
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  set index 0
  foreach pin [lrange $pins 0 end-1] {
    if {![$pin is_top_level_port]} {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set first [expr {$index + 1}]
      }
    }
    incr index
  }
  set outputs {}
  foreach pin [lrange $pins $first end] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    lappend outputs $pin
  }
  return $outputs
}

# The database instances of those cells
proc vt_data_cells {path_end} {
  set cells {}
  foreach pin [vt_data_outputs $path_end] {
    lappend cells [sta::sta_to_db_inst [$pin instance]]
  }
  return $cells
}

# Worst slack of one kind, in ps
proc vt_worst {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    vt_stop "no $side path to time"
  }
  return $worst
}

set swapped {}
foreach line [vt_read_lines $swaps_file] {
  dict set swapped [lindex $line 0] 1
}

if {$role eq "hold"} {
  set floor [vt_setting VT_HOLD_FLOOR_PS]
  set excluded {}
  foreach line [vt_read_lines $exclude_file] {
    dict set excluded $line 1
  }
  # Path objects do not outlive the next path search, so the worst slack is read first.
  set worst [vt_worst min]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]
  set added 0
  foreach path_end $paths {
    foreach inst [vt_data_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $swapped $name] && ![dict exists $excluded $name]} {
        dict set excluded $name 1
        incr added
      }
    }
  }
  set channel [open $exclude_file w]
  puts $channel [join [dict keys $excluded] "\n"]
  close $channel
  puts [format "Vt swap hold: worst hold %.1f ps in %s at %s; %d endpoints below %s ps; %d swapped cells on them newly excluded" \
    $worst $mode $corner [llength $paths] $floor $added]
  exit 0
}

if {$role eq "slow"} {
  set floor [vt_setting VT_HOLD_FLOOR_PS]
  set setup_floor [vt_setting VT_SLOW_SETUP_PS]
  set slow_file [vt_setting VT_SLOW_SWAPS]
  foreach line [vt_read_lines $slow_file] {
    dict set swapped [lindex $line 0] 1
  }
  set db [ord::get_db]
  set worst_before [vt_worst min]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]
  # Choose on every path before any swap, since a swap renews the timing and path objects do not outlive it
  set chosen {}
  set unmended 0
  foreach path_end $paths {
    set pick ""
    foreach pin [lreverse [vt_data_outputs $path_end]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $chosen $name]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [vt_slow_twin $old]
      if {$new eq "" || [vt_dont_use $new] || [$db findMaster $new] eq "NULL"} {
        continue
      }
      set pick [list $name $pin $old $new]
      break
    }
    if {$pick eq ""} {
      incr unmended
    } else {
      dict set chosen [lindex $pick 0] [lrange $pick 1 3]
    }
  }
  # A cell is kept only where every path through its output has the setup slack to spare, at FF as a first screen;
  # the guard role then times setup at SS
  set channel [open $slow_file a]
  set count 0
  dict for {name choice} $chosen {
    lassign $choice pin old new
    set inst [[ord::get_db_block] findInst $name]
    set setup_ps ""
    foreach path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set setup_ps [get_property $path_end slack]
    }
    if {$setup_ps ne "" && $setup_ps < $setup_floor} {
      puts [format "Vt swap slow: %s kept, %.1f ps of setup at FF through it" $name $setup_ps]
      incr unmended
      continue
    }
    $inst swapMaster [$db findMaster $new]
    puts $channel "$name $old $new"
    puts "Vt swap slow: $name $old to $new"
    incr count
  }
  close $channel
  sta::find_timing
  puts [format "Vt swap slow: worst hold %.1f ps before in %s at %s; %d endpoints below %s ps; %d cells swapped to regular Vt, %d endpoints left; worst hold %.1f ps after" \
    $worst_before $mode $corner [llength $paths] $floor $count $unmended [vt_worst min]]
  exit 0
}

if {$role eq "guard"} {
  set before [vt_worst max]
  set slowed [vt_apply [vt_setting VT_SLOW_SWAPS]]
  sta::find_timing
  set after [vt_worst max]
  puts [format "Vt swap guard: worst setup %.1f ps in %s at %s before %d regular Vt swaps, %.1f ps after" \
    $before $mode $corner $slowed $after]
  if {$after < $before} {
    vt_stop [format "the regular Vt swaps lower the worst setup slack in %s at %s from %.1f to %.1f ps" $mode $corner \
      $before $after]
  }
  exit 0
}

# Select: swap the cells of the slowest paths, in rounds
set target [vt_setting VT_TARGET_PS]
set limit [vt_setting VT_SLVT_PCT]
set per_round [vt_setting VT_PER_ROUND]
set excluded {}
foreach line [vt_read_lines $exclude_file] {
  dict set excluded $line 1
}
set db [ord::get_db]
puts [format "Vt swap select: worst setup %.1f ps before, target %s ps, %d cells excluded, SLVT %.1f%%" \
  [vt_worst max] $target [dict size $excluded] [vt_slvt_share]]
set channel [open $swaps_file a]
for {set round 1} {$round <= 200} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
  if {[llength $paths] == 0} {
    puts "Vt swap select: no path below the target"
    break
  }
  # Each cell scores the shortfall of every path through it
  # Path objects do not outlive the next timing update, so the worst slack is read now.
  set round_worst [get_property [lindex $paths 0] slack]
  set scores {}
  foreach path_end $paths {
    set shortfall [expr {$target - [get_property $path_end slack]}]
    foreach inst [vt_data_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $excluded $name] || [dict exists $swapped $name]} {
        continue
      }
      set twin [vt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      if {[vt_dont_use $twin] || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      dict incr scores $name [expr {int(ceil($shortfall * 10))}]
    }
  }
  if {[dict size $scores] == 0} {
    puts [format "Vt swap select: round %d, %d endpoints below the target and no cell left to swap on them" $round \
      [llength $paths]]
    break
  }
  if {[vt_slvt_share] >= $limit} {
    puts [format "Vt swap select: SLVT has reached %s%% of the cells" $limit]
    break
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $scores]
  set count 0
  foreach {name score} $ranked {
    if {$count >= $per_round} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    set old [[$inst getMaster] getName]
    set new [vt_twin $old]
    $inst swapMaster [$db findMaster $new]
    puts $channel "$name $old $new"
    dict set swapped $name 1
    incr count
  }
  flush $channel
  sta::find_timing
  puts [format "Vt swap select: round %d, %d endpoints below the target, worst %.1f ps; %d cells swapped, worst now %.1f ps" \
    $round [llength $paths] $round_worst $count [vt_worst max]]
}
close $channel
puts [format "Vt swap select: worst setup %.1f ps after, %d cells swapped in all, SLVT %.1f%%" \
  [vt_worst max] [dict size $swapped] [vt_slvt_share]]
